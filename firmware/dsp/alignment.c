/* ============================================================================
 * alignment.c
 * Delay, gain and I/Q imbalance estimates of the observation
 * ============================================================================ */
#include "alignment.h"

/* ----------------------------------------------------------------------------
 * Helpers
 * ------------------------------------------------------------------------- */
static int32_t to_word(double value, int fraction_bits)
{
    const double scaled = value * (double)(1 << fraction_bits);
    const double high = 131071.0;
    const double low = -131072.0;

    if (scaled >= high)
        return 131071;
    if (scaled <= low)
        return -131072;
    return scaled >= 0.0 ? (int32_t)(scaled + 0.5) : -(int32_t)(0.5 - scaled);
}

static dsp_complex c_make(double re, double im)
{
    dsp_complex value;

    value.re = re;
    value.im = im;
    return value;
}

static dsp_complex c_mul(dsp_complex a, dsp_complex b)
{
    return c_make(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
}

static dsp_complex c_div(dsp_complex a, dsp_complex b)
{
    const double size = b.re * b.re + b.im * b.im;

    return c_make((a.re * b.re + a.im * b.im) / size, (a.im * b.re - a.re * b.im) / size);
}

static dsp_complex c_conj(dsp_complex a) { return c_make(a.re, -a.im); }

void dsp_alignment_default(dsp_alignment *alignment)
{
    alignment->delay = 0;
    alignment->fraction = 0;
    alignment->gain_i = 1 << DSP_GAIN_BITS;
    alignment->gain_q = 0;
    alignment->direct_i = 1 << DSP_IQ_BITS;
    alignment->direct_q = 0;
    alignment->image_i = 0;
    alignment->image_q = 0;
}

/* ----------------------------------------------------------------------------
 * Coarse lag by correlation
 * ------------------------------------------------------------------------- */
/* |sum y(n) conj(u(n - lag))|^2 over sum |u(n - lag)|^2, which by the
 * Cauchy-Schwarz inequality peaks at the true lag for a linear relation */
static double lag_power(const dsp_sample *u, const dsp_sample *y, int length, int lag, int stride)
{
    int64_t re = 0;
    int64_t im = 0;
    double energy = 0.0;
    int n;

    for (n = DSP_MAXIMUM_DELAY + 1; n < length; n += stride) {
        re += (int64_t)y[n].i * u[n - lag].i + (int64_t)y[n].q * u[n - lag].q;
        im += (int64_t)y[n].q * u[n - lag].i - (int64_t)y[n].i * u[n - lag].q;
        energy += (double)u[n - lag].i * u[n - lag].i + (double)u[n - lag].q * u[n - lag].q;
    }
    if (energy <= 0.0)
        return 0.0;
    return ((double)re * (double)re + (double)im * (double)im) / energy;
}

/* Vertex of the parabola through three equally spaced values */
static void vertex(const double side[3], double *offset, double *value)
{
    const double curve = side[0] - 2.0 * side[1] + side[2];

    *offset = 0.0;
    *value = side[1];
    if (curve < 0.0) {
        *offset = 0.5 * (side[0] - side[2]) / curve;
        if (*offset > 0.5)
            *offset = 0.5;
        if (*offset < -0.5)
            *offset = -0.5;
        *value = side[1] - 0.125 * (side[0] - side[2]) * (side[0] - side[2]) / curve;
    }
}

int dsp_estimate_lag(const dsp_sample *u, const dsp_sample *y, int length, double *lag, double *peak_ratio)
{
    static double coarse[DSP_MAXIMUM_DELAY + 1];
    double best = -1.0;
    double decided = -1.0;
    double energy_y = 0.0;
    int l;
    int n;

    *lag = 0.0;
    *peak_ratio = 0.0;
    if (length <= DSP_MAXIMUM_DELAY + 2)
        return 0;

    /* Coarse search on every fourth sample */
    for (l = 0; l <= DSP_MAXIMUM_DELAY; ++l) {
        coarse[l] = lag_power(u, y, length, l, DSP_LAG_STRIDE);
        if (coarse[l] > best)
            best = coarse[l];
    }

    /* Evenly spaced carriers give secondary peaks at multiples of the inverse
     * spacing, within about 1% of the true one and at other fractional
     * offsets. Every local maximum within 10% of the best is therefore
     * decided again on every sample, by the vertex of its parabola. */
    for (l = 1; l < DSP_MAXIMUM_DELAY; ++l) {
        if (coarse[l] >= 0.90 * best && coarse[l] >= coarse[l - 1] && coarse[l] >= coarse[l + 1]) {
            double side[3];
            double offset;
            double value;
            int k;
            for (k = -1; k <= 1; ++k)
                side[k + 1] = lag_power(u, y, length, l + k, 1);
            vertex(side, &offset, &value);
            if (value > decided) {
                decided = value;
                *lag = (double)l + offset;
            }
        }
    }

    /* Squared correlation coefficient at the peak must show the signal */
    for (n = DSP_MAXIMUM_DELAY + 1; n < length; ++n)
        energy_y += (double)y[n].i * y[n].i + (double)y[n].q * y[n].q;
    *peak_ratio = energy_y > 0.0 && decided > 0.0 ? decided / energy_y : 0.0;
    return *peak_ratio > 0.25;
}

/* ----------------------------------------------------------------------------
 * Fine delay by regression on the derivative
 * ------------------------------------------------------------------------- */
void dsp_delay_clear(dsp_delay_sums *sums)
{
    dsp_delay_sums cleared = {0, 0, 0, 0, 0, 0, 0, 0};

    *sums = cleared;
}

/* u' is held as u(n+1) - u(n-1), twice the central difference */
void dsp_delay_add(dsp_delay_sums *sums, const dsp_sample *u, const dsp_sample *y, int length)
{
    int n;

    for (n = 1; n + 1 < length; ++n) {
        const int64_t ui = u[n].i;
        const int64_t uq = u[n].q;
        const int64_t di = (int64_t)u[n + 1].i - u[n - 1].i;
        const int64_t dq = (int64_t)u[n + 1].q - u[n - 1].q;
        const int64_t yi = y[n].i;
        const int64_t yq = y[n].q;
        sums->reference += ui * ui + uq * uq;
        sums->slope += di * di + dq * dq;
        sums->cross_re += ui * di + uq * dq;
        sums->cross_im += ui * dq - uq * di;
        sums->direct_re += ui * yi + uq * yq;
        sums->direct_im += ui * yq - uq * yi;
        sums->delayed_re += di * yi + dq * yq;
        sums->delayed_im += di * yq - dq * yi;
    }
}

double dsp_delay_solve(const dsp_delay_sums *sums)
{
    /* [uu ud; conj(ud) dd] [a; b] = [uy; dy] */
    const double uu = (double)sums->reference;
    const double dd = (double)sums->slope;
    const dsp_complex ud = c_make((double)sums->cross_re, (double)sums->cross_im);
    const dsp_complex uy = c_make((double)sums->direct_re, (double)sums->direct_im);
    const dsp_complex dy = c_make((double)sums->delayed_re, (double)sums->delayed_im);
    const double determinant = uu * dd - (ud.re * ud.re + ud.im * ud.im);
    dsp_complex a;
    dsp_complex b;
    double residual;

    if (!(determinant > DSP_FINE_INDEPENDENCE * uu * dd))
        return 0.0;
    a = c_make((dd * uy.re - (ud.re * dy.re - ud.im * dy.im)) / determinant,
               (dd * uy.im - (ud.re * dy.im + ud.im * dy.re)) / determinant);
    b = c_make((uu * dy.re - (ud.re * uy.re + ud.im * uy.im)) / determinant,
               (uu * dy.im - (ud.re * uy.im - ud.im * uy.re)) / determinant);
    if (a.re == 0.0 && a.im == 0.0)
        return 0.0;

    /* b is -2 a tau because u' is twice the central difference */
    residual = -2.0 * c_div(b, a).re;
    return residual > 0.5 ? 0.5 : (residual < -0.5 ? -0.5 : residual);
}

/* ----------------------------------------------------------------------------
 * Gain and image
 * ------------------------------------------------------------------------- */
void dsp_gain_image_clear(dsp_gain_image_sums *sums)
{
    dsp_gain_image_sums cleared = {0, 0, 0, 0, 0, 0, 0};

    *sums = cleared;
}

/* Exact integer sums, 18-bit products over 32 captures stay below 2^53 */
void dsp_gain_image_add(dsp_gain_image_sums *sums, const dsp_sample *u, const dsp_sample *y, int length)
{
    int n;

    for (n = 0; n < length; ++n) {
        const int64_t ui = u[n].i;
        const int64_t uq = u[n].q;
        const int64_t yi = y[n].i;
        const int64_t yq = y[n].q;
        sums->power += ui * ui + uq * uq;
        sums->square_re += ui * ui - uq * uq;
        sums->square_im += 2 * ui * uq;
        sums->direct_re += ui * yi + uq * yq;
        sums->direct_im += ui * yq - uq * yi;
        sums->image_re += ui * yi - uq * yq;
        sums->image_im += ui * yq + uq * yi;
    }
}

void dsp_gain_image_solve(const dsp_gain_image_sums *sums, dsp_complex *a, dsp_complex *b)
{
    /* a S + b conj(Q) = P and a Q + b S = R, with S = sum |u|^2, Q = sum u^2,
     * P = sum conj(u) y and R = sum u y */
    const double s = (double)sums->power;
    const dsp_complex q = c_make((double)sums->square_re, (double)sums->square_im);
    const dsp_complex p = c_make((double)sums->direct_re, (double)sums->direct_im);
    const dsp_complex r = c_make((double)sums->image_re, (double)sums->image_im);
    const double determinant = s * s - (q.re * q.re + q.im * q.im);

    if (determinant <= 0.0) {
        *a = c_make(0.0, 0.0);
        *b = c_make(0.0, 0.0);
        return;
    }
    {
        const dsp_complex qc = c_conj(q);
        const dsp_complex a_num = c_make(s * p.re - (qc.re * r.re - qc.im * r.im),
                                         s * p.im - (qc.re * r.im + qc.im * r.re));
        const dsp_complex b_num = c_make(s * r.re - (q.re * p.re - q.im * p.im),
                                         s * r.im - (q.re * p.im + q.im * p.re));
        *a = c_make(a_num.re / determinant, a_num.im / determinant);
        *b = c_make(b_num.re / determinant, b_num.im / determinant);
    }
}

/* ----------------------------------------------------------------------------
 * Register updates
 * ------------------------------------------------------------------------- */
void dsp_alignment_set_lag(dsp_alignment *alignment, double lag)
{
    /* The Farrow stage adds one sample, so the reference waits lag + mu
     * rounded up, with mu the remainder */
    int32_t delay = (int32_t)lag;
    double fraction;

    if ((double)delay < lag)
        ++delay;
    fraction = (double)delay - lag;
    if (delay < 0) {
        delay = 0;
        fraction = 0.0;
    }
    if (delay > DSP_MAXIMUM_DELAY)
        delay = DSP_MAXIMUM_DELAY;
    alignment->delay = (uint32_t)delay;
    alignment->fraction = (uint32_t)(fraction * 65536.0 + 0.5);
    if (alignment->fraction > 65535u)
        alignment->fraction = 65535u;
}

void dsp_alignment_adjust_delay(dsp_alignment *alignment, double residual)
{
    double fraction = (double)alignment->fraction / 65536.0 - residual;
    int32_t delay = (int32_t)alignment->delay;

    /* One more sample of Farrow delay is matched by one more of reference */
    while (fraction < 0.0) {
        fraction += 1.0;
        ++delay;
    }
    while (fraction >= 1.0) {
        fraction -= 1.0;
        --delay;
    }
    if (delay < 0)
        delay = 0;
    if (delay > DSP_MAXIMUM_DELAY)
        delay = DSP_MAXIMUM_DELAY;
    alignment->delay = (uint32_t)delay;
    alignment->fraction = (uint32_t)(fraction * 65536.0 + 0.5);
    if (alignment->fraction > 65535u)
        alignment->fraction = 65535u;
}

void dsp_alignment_apply_gain(dsp_alignment *alignment, dsp_complex a, dsp_complex b, double target_ratio)
{
    const dsp_complex gain = c_make(alignment->gain_i / 4096.0, alignment->gain_q / 4096.0);
    const dsp_complex w1 = c_make(alignment->direct_i / 65536.0, alignment->direct_q / 65536.0);
    const dsp_complex w2 = c_make(alignment->image_i / 65536.0, alignment->image_q / 65536.0);
    dsp_complex a_z;
    dsp_complex b_z;
    dsp_complex k;
    dsp_complex w1_new;
    dsp_complex w2_new;
    dsp_complex remaining;
    dsp_complex gain_new;

    if ((a.re == 0.0 && a.im == 0.0) || (gain.re == 0.0 && gain.im == 0.0))
        return;

    /* Fit referred to the corrected observation z = y / gain */
    a_z = c_div(a, gain);
    b_z = c_div(b, gain);

    /* z' = z - k conj(z) cancels the image, k = b_z / conj(a_z) */
    k = c_div(b_z, c_conj(a_z));
    w1_new = c_make(w1.re - c_mul(k, c_conj(w2)).re, w1.im - c_mul(k, c_conj(w2)).im);
    w2_new = c_make(w2.re - c_mul(k, c_conj(w1)).re, w2.im - c_mul(k, c_conj(w1)).im);

    /* Signal term left after the image removal sets the new gain */
    remaining = c_make(a_z.re - c_mul(k, c_conj(b_z)).re, a_z.im - c_mul(k, c_conj(b_z)).im);
    gain_new = c_div(c_make(1.0 / target_ratio, 0.0), remaining);

    alignment->direct_i = to_word(w1_new.re, DSP_IQ_BITS);
    alignment->direct_q = to_word(w1_new.im, DSP_IQ_BITS);
    alignment->image_i = to_word(w2_new.re, DSP_IQ_BITS);
    alignment->image_q = to_word(w2_new.im, DSP_IQ_BITS);
    alignment->gain_i = to_word(gain_new.re, DSP_GAIN_BITS);
    alignment->gain_q = to_word(gain_new.im, DSP_GAIN_BITS);
}
