/* ============================================================================
 * solver.c
 * Regularized least-squares update of predistorter coefficients
 * ============================================================================ */
#include "solver.h"

#include <math.h>

/* ----------------------------------------------------------------------------
 * Complex helpers
 * ------------------------------------------------------------------------- */
static dsp_complex c_make(double re, double im)
{
    dsp_complex value;

    value.re = re;
    value.im = im;
    return value;
}

static dsp_complex c_add(dsp_complex a, dsp_complex b) { return c_make(a.re + b.re, a.im + b.im); }
static dsp_complex c_sub(dsp_complex a, dsp_complex b) { return c_make(a.re - b.re, a.im - b.im); }
static dsp_complex c_scale(dsp_complex a, double s) { return c_make(a.re * s, a.im * s); }

static dsp_complex c_mul(dsp_complex a, dsp_complex b)
{
    return c_make(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
}

/* conj(a) b */
static dsp_complex c_cmul(dsp_complex a, dsp_complex b)
{
    return c_make(a.re * b.re + a.im * b.im, a.re * b.im - a.im * b.re);
}

/* ----------------------------------------------------------------------------
 * Identity
 * ------------------------------------------------------------------------- */
void dsp_identity(int taps, dsp_complex coefficients[DSP_MAX_FUNCTIONS])
{
    int j;

    for (j = 0; j < DSP_MAX_FUNCTIONS; ++j)
        coefficients[j] = c_make(0.0, 0.0);
    if (taps > 0)
        coefficients[DSP_FUNCTION(0, 0)] = c_make(1.0, 0.0);
}

/* ----------------------------------------------------------------------------
 * Solve
 * ------------------------------------------------------------------------- */
int dsp_solve(const dsp_statistics *statistics, const dsp_solver_settings *settings,
              const dsp_complex current[DSP_MAX_FUNCTIONS], dsp_complex next[DSP_MAX_FUNCTIONS],
              dsp_solve_report *report)
{
    static dsp_complex matrix[DSP_MAX_FUNCTIONS][DSP_MAX_FUNCTIONS];
    dsp_complex vector[DSP_MAX_FUNCTIONS];
    dsp_complex increment[DSP_MAX_FUNCTIONS];
    dsp_complex nominal[DSP_MAX_FUNCTIONS];
    double scale[DSP_MAX_FUNCTIONS];
    double pivot[DSP_MAX_FUNCTIONS];
    dsp_complex weighted[DSP_MAX_FUNCTIONS];
    const int n = statistics->functions;
    const double reference = (double)statistics->reference_energy;
    double error = (double)statistics->error_energy;
    double linear;
    double quadratic;
    int a;
    int b;
    int k;

    report->smallest_pivot = 0.0;
    report->measured_residual = reference > 0.0 ? error / reference : 0.0;
    report->predicted_residual = report->measured_residual;
    if (n <= 0 || n > DSP_MAX_FUNCTIONS || reference <= 0.0)
        return DSP_SOLVE_EMPTY;

    /* Column normalization */
    for (a = 0; a < n; ++a) {
        const double diagonal = (double)statistics->gram_re[dsp_gram_index(a, a, n)];
        if (diagonal <= 0.0)
            return DSP_SOLVE_EMPTY;
        scale[a] = 1.0 / sqrt(diagonal);
    }

    /* Normalized Hermitian matrix with loading, lower triangle used */
    for (a = 0; a < n; ++a) {
        for (b = a; b < n; ++b) {
            const int index = dsp_gram_index(a, b, n);
            const double s = scale[a] * scale[b];
            matrix[a][b] = c_make((double)statistics->gram_re[index] * s,
                                  (double)statistics->gram_im[index] * s);
            matrix[b][a] = c_make(matrix[a][b].re, -matrix[a][b].im);
        }
        matrix[a][a] = c_make(1.0 + settings->loading, 0.0);
        vector[a] = c_make((double)statistics->cross_re[a] * scale[a],
                           (double)statistics->cross_im[a] * scale[a]);
    }

    /* LDL^H factorization in place, L below the diagonal. Row b's conj(L)
     * times the pivots is formed once, which saves two multiplications in
     * every term of the inner loop. */
    for (b = 0; b < n; ++b) {
        double d = matrix[b][b].re;
        double inverse;
        for (k = 0; k < b; ++k) {
            weighted[k] = c_make(matrix[b][k].re * pivot[k], -matrix[b][k].im * pivot[k]);
            d -= matrix[b][k].re * weighted[k].re - matrix[b][k].im * weighted[k].im;
        }
        pivot[b] = d;
        if (b == 0 || d < report->smallest_pivot)
            report->smallest_pivot = d;
        if (!(d >= settings->pivot_floor))
            return DSP_SOLVE_PIVOT;
        inverse = 1.0 / d;
        for (a = b + 1; a < n; ++a) {
            dsp_complex sum = matrix[a][b];
            for (k = 0; k < b; ++k)
                sum = c_sub(sum, c_mul(matrix[a][k], weighted[k]));
            matrix[a][b] = c_scale(sum, inverse);
        }
    }

    /* Forward, diagonal and backward substitution */
    for (a = 0; a < n; ++a) {
        dsp_complex sum = vector[a];
        for (k = 0; k < a; ++k)
            sum = c_sub(sum, c_mul(matrix[a][k], increment[k]));
        increment[a] = sum;
    }
    for (a = 0; a < n; ++a)
        increment[a] = c_scale(increment[a], 1.0 / pivot[a]);
    for (a = n - 1; a >= 0; --a) {
        dsp_complex sum = increment[a];
        for (k = a + 1; k < n; ++k)
            sum = c_sub(sum, c_cmul(matrix[k][a], increment[k]));
        increment[a] = sum;
    }
    for (a = 0; a < n; ++a)
        increment[a] = c_scale(increment[a], scale[a]);

    /* Residual predicted from the sums, E - 2 mu Re(p^H d) + mu^2 d^H R d.
     * The normalized solution t satisfies (S R S + loading I) t = S p, so
     * d^H R d = Re(t^H S p) - loading |t|^2, which costs O(n) and not O(n^2). */
    linear = 0.0;
    quadratic = 0.0;
    for (a = 0; a < n; ++a) {
        const double t_re = increment[a].re / scale[a];
        const double t_im = increment[a].im / scale[a];
        linear += (double)statistics->cross_re[a] * increment[a].re +
                  (double)statistics->cross_im[a] * increment[a].im;
        quadratic -= settings->loading * (t_re * t_re + t_im * t_im);
    }
    quadratic += linear;
    error = error - 2.0 * settings->step * linear + settings->step * settings->step * quadratic;
    report->predicted_residual = error / reference;

    /* Step with leakage toward the identity */
    dsp_identity(statistics->taps, nominal);
    for (a = 0; a < DSP_MAX_FUNCTIONS; ++a) {
        if (a < n)
            next[a] = c_sub(c_add(current[a], c_scale(increment[a], settings->step)),
                            c_scale(c_sub(current[a], nominal[a]), settings->leakage));
        else
            next[a] = c_make(0.0, 0.0);
    }
    return DSP_SOLVE_OK;
}

/* ----------------------------------------------------------------------------
 * Operation counts
 * ------------------------------------------------------------------------- */
void dsp_solve_operations(int n, dsp_operation_count *count)
{
    const unsigned long f = (unsigned long)n;
    const unsigned long upper = f * (f + 1) / 2;
    const unsigned long pairs = f * (f - 1) / 2;
    const unsigned long triples = f * (f - 1) * (f - 2) / 6;

    /* Tallied loop by loop from dsp_solve */
    count->square_roots = f;
    count->divisions = 5 * f + 2;
    count->multiplications = upper * 3 + f * 2                /* normalization */
                           + pairs * 4 + triples * 4 + pairs * 2  /* LDL */
                           + pairs * 4 + f * 2 + pairs * 4 + f * 2 /* substitution */
                           + f * 4 + f * 2 + 4                    /* predicted residual */
                           + f * 4;                               /* update */
    count->additions = f
                     + pairs * 2 + triples * 4
                     + pairs * 4 + pairs * 4
                     + f * 2 + f * 2 + 4
                     + f * 6;
}
