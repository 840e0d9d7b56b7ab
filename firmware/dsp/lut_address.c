/* ============================================================================
 * lut_address.c
 * Gain-table address mapping of the predistorter
 * ============================================================================ */
#include "lut_address.h"

static uint64_t integer_sqrt(uint64_t value)
{
    uint64_t root = 0;
    uint64_t bit = (uint64_t)1 << 62;

    while (bit > value)
        bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return root;
}

/* ----------------------------------------------------------------------------
 * Hardware steps
 * ------------------------------------------------------------------------- */
uint32_t lut_power(uint64_t magnitude_squared)
{
    uint64_t power = magnitude_squared >> LUT_POWER_SHIFT;

    return power > LUT_POWER_LIMIT ? LUT_POWER_LIMIT : (uint32_t)power;
}

/* Four segments, each with bins no wider than a quarter of the spacing of
 * the squares it holds. Each segment's codes fill another's unused range. */
uint16_t lut_rom_index(uint32_t power)
{
    if (power >= 16384u)
        return (uint16_t)(0x400u | (power >> 6));
    if (power >= 4096u)
        return (uint16_t)(0x200u | (power >> 5));
    if (power >= 256u)
        return (uint16_t)(power >> 3);
    return (uint16_t)(0x400u | power);
}

uint8_t lut_rom_entry(uint16_t rom_index)
{
    uint32_t index = rom_index & (LUT_ROM_DEPTH - 1u);
    uint32_t first;
    uint32_t width;

    if (index >= 1280u) {
        first = (index & 0x3ffu) << 6;
        width = 64u;
    } else if (index >= 1024u) {
        first = index & 0xffu;
        width = 1u;
    } else if (index >= 512u) {
        if ((index & 0x1ffu) < 128u)
            return 0;
        first = (index & 0x1ffu) << 5;
        width = 32u;
    } else if (index >= 32u) {
        first = index << 3;
        width = 8u;
    } else {
        return 0;
    }

    return (uint8_t)integer_sqrt(first + (width - 1u) / 2u);
}

uint8_t lut_address(uint64_t magnitude_squared)
{
    return lut_rom_entry(lut_rom_index(lut_power(magnitude_squared)));
}

/* ----------------------------------------------------------------------------
 * Entry ranges for the table expansion
 * ------------------------------------------------------------------------- */
static uint32_t first_power_at_or_above(uint32_t entry)
{
    uint32_t low = 0;
    uint32_t high = LUT_POWER_LIMIT + 1u;

    while (low < high) {
        uint32_t middle = (low + high) / 2u;
        if (lut_rom_entry(lut_rom_index(middle)) >= entry)
            high = middle;
        else
            low = middle + 1u;
    }
    return low;
}

void lut_power_range(uint8_t entry, uint32_t *first, uint32_t *last)
{
    *first = entry == 0 ? 0u : first_power_at_or_above(entry);
    *last = entry == LUT_ENTRIES - 1 ? LUT_POWER_LIMIT + 1u
                                     : first_power_at_or_above(entry + 1u);
}

/* Midpoint of the entry's magnitude range. A power step is 2^16 in the
 * squared 17-bit magnitude, so each square root is scaled by 256, and by 2
 * again for the dropped input bit. */
uint32_t lut_magnitude(uint8_t entry)
{
    uint32_t first;
    uint32_t last;

    lut_power_range(entry, &first, &last);
    return (uint32_t)(integer_sqrt((uint64_t)first << 16) +
                      integer_sqrt((uint64_t)last << 16));
}
