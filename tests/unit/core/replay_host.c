/* ============================================================================
 * replay_host.c
 * Host build of the block replay, for comparison with the core
 * ============================================================================ */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#include "adaptation.h"
#include "block_file.h"
#include "table_address.h"

#define MAX_WORDS (BLOCK_CASE_HEADER_WORDS + 2 * DSP_CAPTURE_LENGTH + 16)

static uint32_t                case_words[MAX_WORDS];
static uint32_t                result_words[BLOCK_RESULT_WORDS + 16];
static dsp_adaptation          state;
static dsp_adaptation_settings settings;
static dsp_statistics          statistics;
static dsp_block_action        action;
static dsp_power_table         powers;
static uint32_t                magnitude[DSP_ENTRIES];

int main(int argc, char **argv)
{
    char line[256];
    FILE *file;
    size_t count = 0;
    block_reader reader;
    block_writer writer;
    dsp_block_inputs inputs;
    int capture_length;
    int valid;
    int reason;

    if (argc != 3) {
        fprintf(stderr, "usage: replay_host CASE.hex RESULT.bin\n");
        return 2;
    }

    /* Hex words, one a line, after comment lines */
    file = fopen(argv[1], "r");
    if (!file) {
        fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }
    while (fgets(line, sizeof line, file)) {
        if (line[0] == '#' || line[0] == '\n')
            continue;
        if (count == MAX_WORDS) {
            fprintf(stderr, "%s is too long\n", argv[1]);
            return 2;
        }
        case_words[count++] = (uint32_t)strtoul(line, NULL, 16);
    }
    fclose(file);

    table_address_build(magnitude);
    dsp_power_table_build(magnitude, &powers);

    reader.word = case_words;
    if (!block_take_case(&reader, &settings, &state, &valid, &statistics, &capture_length)) {
        fprintf(stderr, "%s is not a block case\n", argv[1]);
        return 2;
    }
    inputs.powers = &powers;
    inputs.magnitude = magnitude;
    inputs.capture = (const int32_t (*)[2])(const void *)reader.word;
    inputs.capture_length = capture_length;
    inputs.address = table_address;
    reason = dsp_adaptation_block(&state, &settings, &statistics, valid, &inputs, &action);

    writer.word = result_words;
    block_put_result(&writer, reason, &action, &state);
    file = fopen(argv[2], "wb");
    if (!file || fwrite(result_words, 4, BLOCK_RESULT_WORDS, file) != BLOCK_RESULT_WORDS) {
        fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }
    fclose(file);
    printf("host replay: reason %d, write %d, bank %d\n", reason, action.write, action.bank);
    return 0;
}
