/* ============================================================================
 * table_address.h
 * Gain-table address of an input sample, from a built ROM
 * ============================================================================ */
#ifndef FLAGTAIL_TABLE_ADDRESS_H
#define FLAGTAIL_TABLE_ADDRESS_H

#include <stdint.h>

#include "statistics.h"

#ifdef __cplusplus
extern "C" {
#endif

/* Fills the address ROM and the representative magnitudes of the entries */
void table_address_build(uint32_t magnitude[DSP_ENTRIES]);

/* Entry of an 18-bit input sample, as the predistorter forms it */
uint8_t table_address(int32_t i, int32_t q);

#ifdef __cplusplus
}
#endif

#endif
