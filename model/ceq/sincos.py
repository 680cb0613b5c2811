import math

TABLE = [int(math.floor(32767 * math.sin(2 * math.pi * (index + 0.5) / 1024) + 0.5))
         for index in range(256)]

LATENCY = 2


def sincos(ph10):
    quadrant = (ph10 >> 8) & 3
    index = ph10 & 255
    low = TABLE[index]
    high = TABLE[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def sincos16(angle):
    return sincos((angle & 0xFFFF) >> 6)


def phasor(angle):
    cos, sin = sincos16(angle)
    return ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)
