/* ============================================================================
 * solver.h
 * Regularized least-squares update of predistorter coefficients
 * ============================================================================ */
#ifndef FLAGTAIL_SOLVER_H
#define FLAGTAIL_SOLVER_H

#include "statistics.h"

#ifdef __cplusplus
extern "C" {
#endif

typedef struct {
    double re;
    double im;
} dsp_complex;

typedef struct {
    double loading;        /* added to the unit diagonal after normalization */
    double step;           /* fraction of the solved increment applied */
    double leakage;        /* pull of every coefficient toward the identity */
    double pivot_floor;    /* smallest accepted LDL pivot */
} dsp_solver_settings;

typedef struct {
    double smallest_pivot;
    double measured_residual;    /* error energy over reference energy */
    double predicted_residual;   /* the same after the update, linearized */
} dsp_solve_report;

enum {
    DSP_SOLVE_OK = 0,
    DSP_SOLVE_EMPTY = 1,         /* zero or negative Gram diagonal */
    DSP_SOLVE_PIVOT = 2          /* pivot below the floor */
};

/* Coefficient of tap m and order k for the identity predistorter */
void dsp_identity(int taps, dsp_complex coefficients[DSP_MAX_FUNCTIONS]);

/* Direct-learning update of current into next from one block of sums */
int dsp_solve(const dsp_statistics *statistics, const dsp_solver_settings *settings,
              const dsp_complex current[DSP_MAX_FUNCTIONS], dsp_complex next[DSP_MAX_FUNCTIONS],
              dsp_solve_report *report);

/* Operation counts of one dsp_solve, for the time budget */
typedef struct {
    unsigned long additions;
    unsigned long multiplications;
    unsigned long divisions;
    unsigned long square_roots;
} dsp_operation_count;

void dsp_solve_operations(int functions, dsp_operation_count *count);

#ifdef __cplusplus
}
#endif

#endif
