/* ============================================================================
 * test_double_multiply.c
 * Host check of the core's double multiply against IEEE hardware
 * ============================================================================ */
#include <stdint.h>
#include <stdio.h>
#include <string.h>

double fast_multiply(double a, double b);
double reference_multiply(double a, double b);

static unsigned long fallbacks;

/* Stands in for the library routine: the host's own correctly rounded product */
double reference_multiply(double a, double b)
{
    volatile double x = a;
    volatile double y = b;

    ++fallbacks;
    return x * y;
}

static int is_nan(uint64_t bits)
{
    return (bits & 0x7FF0000000000000u) == 0x7FF0000000000000u && (bits & 0x000FFFFFFFFFFFFFu) != 0;
}

static uint64_t state = 0x9E3779B97F4A7C15u;

static uint64_t next(void)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

static double from_bits(uint64_t bits)
{
    double value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint64_t to_bits(double value)
{
    uint64_t bits;

    memcpy(&bits, &value, sizeof bits);
    return bits;
}

/* Operands of every kind: any pattern, exponents near the ends of the range,
 * and significands with few set bits, whose products often fall on ties */
static double operand(void)
{
    const uint64_t bits = next();
    const uint64_t sign = bits & (UINT64_C(1) << 63);

    switch (next() % 4) {
    case 0:
        return from_bits(bits);
    case 1: {
        const uint64_t exponent = next() % 2 ? next() % 40 : 2047 - next() % 40;
        return from_bits(sign | exponent << 52 | (bits & ((UINT64_C(1) << 52) - 1)));
    }
    case 2: {
        const uint64_t fraction = (next() & next() & next()) & ((UINT64_C(1) << 52) - 1);
        return from_bits(sign | (uint64_t)(900 + next() % 224) << 52 | fraction);
    }
    default: {
        const uint64_t fraction = (next() | next() | next()) & ((UINT64_C(1) << 52) - 1);
        return from_bits(sign | (uint64_t)(512 + next() % 1024) << 52 | fraction);
    }
    }
}

int main(void)
{
    const unsigned long count = 20000000ul;
    unsigned long differences = 0;
    unsigned long n;

    for (n = 0; n < count; ++n) {
        const double a = operand();
        const double b = operand();
        const uint64_t fast = to_bits(fast_multiply(a, b));
        const unsigned long fast_fallbacks = fallbacks;
        const uint64_t reference = to_bits(reference_multiply(a, b));

        fallbacks = fast_fallbacks;

        /* Any NaN is a NaN; the library decides its payload */
        if (fast != reference && !(is_nan(fast) && is_nan(reference))) {
            if (differences < 5)
                printf("FAIL 0x%016llx x 0x%016llx: 0x%016llx, expected 0x%016llx\n",
                       (unsigned long long)to_bits(a), (unsigned long long)to_bits(b),
                       (unsigned long long)fast, (unsigned long long)reference);
            ++differences;
        }
    }
    printf("%lu products, %lu through the fast path, %lu different\n", count, count - fallbacks, differences);
    printf("double-multiply: %d passed, %d failed\n", differences == 0, differences != 0);
    return differences != 0;
}
