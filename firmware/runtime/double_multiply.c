/* ============================================================================
 * double_multiply.c
 * Double multiplication for normal operands and results
 * ============================================================================ */
#include <stdint.h>
#include <string.h>

/* The link option --wrap=__muldf3 sends every compiler call of the double
 * multiply here. Products of two normal numbers with a normal result are
 * formed and rounded to nearest even below. Zeros, subnormals, infinities,
 * NaNs, overflow and underflow go to the library routine, so every result
 * is the correctly rounded IEEE product either way. */
double __real___muldf3(double a, double b);
double __wrap___muldf3(double a, double b);

#define FRACTION_MASK  ((UINT64_C(1) << 52) - 1)
#define HIDDEN_BIT     (UINT64_C(1) << 52)

double __wrap___muldf3(double a, double b)
{
    uint64_t x;
    uint64_t y;
    uint64_t high;
    uint64_t low;
    uint64_t middle;
    uint64_t mantissa;
    uint64_t result;
    uint32_t x0, x1, y0, y1;
    uint32_t remainder;
    int32_t exponent;
    int32_t exponent_x;
    int32_t exponent_y;
    int sticky;
    double product;

    memcpy(&x, &a, sizeof x);
    memcpy(&y, &b, sizeof y);
    exponent_x = (int32_t)((x >> 52) & 0x7FF);
    exponent_y = (int32_t)((y >> 52) & 0x7FF);
    if (exponent_x == 0 || exponent_x == 0x7FF || exponent_y == 0 || exponent_y == 0x7FF)
        return __real___muldf3(a, b);

    /* Significands with the leading one at bit 63 */
    x = ((x & FRACTION_MASK) | HIDDEN_BIT) << 11;
    y = ((y & FRACTION_MASK) | HIDDEN_BIT) << 11;
    x0 = (uint32_t)x;
    x1 = (uint32_t)(x >> 32);
    y0 = (uint32_t)y;
    y1 = (uint32_t)(y >> 32);

    /* 128-bit product from four 32 by 32 products */
    {
        const uint64_t p00 = (uint64_t)x0 * y0;
        const uint64_t p01 = (uint64_t)x0 * y1;
        const uint64_t p10 = (uint64_t)x1 * y0;
        const uint64_t p11 = (uint64_t)x1 * y1;

        middle = (p00 >> 32) + (uint32_t)p01 + (uint32_t)p10;
        low = (middle << 32) | (uint32_t)p00;
        high = p11 + (p01 >> 32) + (p10 >> 32) + (middle >> 32);
    }

    /* Normalize to the leading one at bit 63 */
    exponent = exponent_x + exponent_y - 1023;
    if (high >> 63) {
        exponent += 1;
    } else {
        high = (high << 1) | (low >> 63);
        low <<= 1;
    }

    /* Round to nearest, ties to even, at bit 11 */
    mantissa = high >> 11;
    remainder = (uint32_t)(high & 0x7FF);
    sticky = low != 0;
    if (remainder > 0x400 || (remainder == 0x400 && (sticky || (mantissa & 1))))
        mantissa += 1;
    if (mantissa >> 53) {
        mantissa >>= 1;
        exponent += 1;
    }

    /* Results that are not normal are left to the library */
    if (exponent <= 0 || exponent >= 0x7FF)
        return __real___muldf3(a, b);

    memcpy(&x, &a, sizeof x);
    memcpy(&y, &b, sizeof y);
    result = ((x ^ y) & (UINT64_C(1) << 63)) | ((uint64_t)exponent << 52) | (mantissa & FRACTION_MASK);
    memcpy(&product, &result, sizeof product);
    return product;
}
