INPUT_BITS = 40
LATENCY = 13

# seed: 1/m at the middle of each of 64 intervals of [1, 2), Q1.17
SEED = [((1 << 33) // (32768 + 512 * index + 256) + 1) >> 1 for index in range(64)]


def normalize(x):
    if x <= 0:
        x = 1
    exponent = x.bit_length() - 1
    if exponent >= 15:
        mantissa = x >> (exponent - 15)
    else:
        mantissa = x << (15 - exponent)
    return mantissa, exponent


def newton(mantissa, estimate):
    error = (1 << 32) - mantissa * estimate
    return estimate + ((estimate * (error >> 9)) >> 23)


def reciprocal_fine(x):
    mantissa, exponent = normalize(x)
    estimate = SEED[(mantissa >> 9) & 63]
    estimate = newton(mantissa, estimate)
    estimate = newton(mantissa, estimate)
    return estimate, exponent


def reciprocal(x):
    estimate, exponent = reciprocal_fine(x)
    return min((estimate + 2) >> 2, 0xFFFF), exponent
