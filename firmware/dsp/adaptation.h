/* ============================================================================
 * adaptation.h
 * Adaptation block sequence, swap checks and rollback
 * ============================================================================ */
#ifndef FLAGTAIL_ADAPTATION_H
#define FLAGTAIL_ADAPTATION_H

#include "solver.h"
#include "statistics.h"
#include "table.h"

#ifdef __cplusplus
extern "C" {
#endif

typedef struct {
    dsp_solver_settings solver;
    double   confirm_margin;    /* new bank kept while residual <= margin x good residual */
    double   confirm_ceiling;   /* and residual <= this ceiling */
    double   confirm_floor;     /* or while residual <= this floor */
    uint32_t entry_margin;      /* entries expanded above the highest peak entry */
    uint32_t output_limit;      /* largest accepted replayed output part, 16-bit LSBs */
} dsp_adaptation_settings;

enum {
    DSP_REASON_NONE = 0,
    DSP_REASON_INVALID,          /* sticky invalid bit of the block was set */
    DSP_REASON_EMPTY,            /* no usable sums */
    DSP_REASON_PIVOT,            /* pivot below floor */
    DSP_REASON_GAIN,             /* a table part would saturate */
    DSP_REASON_PEAK,             /* output bound above DAC full scale */
    DSP_REASON_RESIDUAL,         /* predicted residual above the measured one */
    DSP_REASON_UNCONFIRMED       /* new bank failed its confirmation */
};

typedef struct {
    int         taps;
    int         active_bank;
    int         good_bank;
    int         pending;         /* active bank awaits confirmation */
    dsp_complex coefficients[2][DSP_MAX_FUNCTIONS];
    uint32_t    highest_entry;   /* largest peak entry seen since the start */
    double      good_residual;   /* residual of the good bank when it was confirmed */
    double      last_residual;
    unsigned long blocks;
    unsigned long invalid_blocks;
    unsigned long solves;
    unsigned long rejected;
    unsigned long confirmed;
    unsigned long rolled_back;
    int         last_reason;
    dsp_solve_report  last_solve;
    dsp_table_report  last_table;
    uint32_t          last_peak;       /* replayed output peak of the last expansion */
    dsp_replay_count  last_replay;
} dsp_adaptation;

/* What the control core does after a block: write then swap, or swap back */
typedef struct {
    int       write;
    int       swap;
    int       bank;              /* bank written and made active */
    dsp_table table;
} dsp_block_action;

/* Both banks hold the identity and bank 0 is active and good */
void dsp_adaptation_start(dsp_adaptation *state, int taps);

/* Inputs of one block besides the correlator sums */
typedef struct {
    const dsp_power_table *powers;
    const uint32_t        *magnitude;      /* DSP_ENTRIES representative magnitudes */
    const int32_t        (*capture)[2];    /* last capture of the predistorter input */
    int                    capture_length;
    dsp_address_function   address;
} dsp_block_inputs;

/* One adaptation block. Returns a DSP_REASON_ code. */
int dsp_adaptation_block(dsp_adaptation *state, const dsp_adaptation_settings *settings,
                         const dsp_statistics *statistics, int valid, const dsp_block_inputs *inputs,
                         dsp_block_action *action);

/* Observation lost: the last good bank is restored if a new one is pending */
int dsp_adaptation_observation_lost(dsp_adaptation *state, dsp_block_action *action);

#ifdef __cplusplus
}
#endif

#endif
