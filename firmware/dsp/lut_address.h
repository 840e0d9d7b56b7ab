/* ============================================================================
 * lut_address.h
 * Gain-table address mapping of the predistorter
 * ============================================================================ */
#ifndef FLAGTAIL_LUT_ADDRESS_H
#define FLAGTAIL_LUT_ADDRESS_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* ----------------------------------------------------------------------------
 * Sizes
 * ------------------------------------------------------------------------- */
#define LUT_ENTRIES          256
#define LUT_ROM_DEPTH        2048
#define LUT_ROM_INDEX_BITS   11
#define LUT_POWER_SHIFT      16
#define LUT_POWER_LIMIT      65535u

/* magnitude_squared is i*i + q*q of the 17-bit operand parts, each part being
 * the 18-bit input shifted right by one (range 0 to 2^33). */
uint8_t  lut_address(uint64_t magnitude_squared);

/* Steps of lut_address, as built in hardware */
uint32_t lut_power(uint64_t magnitude_squared);
uint16_t lut_rom_index(uint32_t power);
uint8_t  lut_rom_entry(uint16_t rom_index);

/* Range of lut_power values that select one entry, last value exclusive */
void     lut_power_range(uint8_t entry, uint32_t *first, uint32_t *last);

/* Representative magnitude of one entry, in LSBs of the 18-bit input */
uint32_t lut_magnitude(uint8_t entry);

#ifdef __cplusplus
}
#endif

#endif
