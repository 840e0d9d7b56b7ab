/* ============================================================================
 * block_file.h
 * Word stream of one adaptation block and its result
 * ============================================================================ */
#ifndef FLAGTAIL_BLOCK_FILE_H
#define FLAGTAIL_BLOCK_FILE_H

#include <stdint.h>

#include "adaptation.h"

#ifdef __cplusplus
extern "C" {
#endif

#define BLOCK_CASE_MAGIC    0x46544342u   /* "BCTF" */
#define BLOCK_RESULT_MAGIC  0x46545242u   /* "BRTF" */

/* Every field is carried in 32-bit words, low word first, so that the
 * stream can be read through the register bus, which takes words only. */
typedef struct {
    const volatile uint32_t *word;
} block_reader;

typedef struct {
    volatile uint32_t *word;
} block_writer;

void block_put_case(block_writer *out, const dsp_adaptation_settings *settings,
                    const dsp_adaptation *state, int valid, const dsp_statistics *statistics,
                    const int32_t (*capture)[2], int capture_length);

/* Leaves the reader at the first capture word; returns 0 on a bad magic */
int block_take_case(block_reader *in, dsp_adaptation_settings *settings, dsp_adaptation *state,
                    int *valid, dsp_statistics *statistics, int *capture_length);

void block_put_result(block_writer *out, int reason, const dsp_block_action *action,
                      const dsp_adaptation *state);

/* Words of a case header before its capture, and of a result */
#define BLOCK_CASE_HEADER_WORDS  (1 + 2 * 7 + 2 + 4 + 4 * DSP_MAX_FUNCTIONS * 2 + 1 + 2 * 2 + 7 + 1 \
                                  + 3 + 4 * DSP_MAX_GRAM + 4 * DSP_MAX_FUNCTIONS + 4 + 1 + 1)
#define BLOCK_RESULT_WORDS       (1 + 5 + DSP_MAX_TAPS * DSP_ENTRIES * 2 + 3 + 4 * DSP_MAX_FUNCTIONS * 2 \
                                  + 1 + 2 * 2 + 7 + 2 * 3 + 2 + 1 + 2)

#ifdef __cplusplus
}
#endif

#endif
