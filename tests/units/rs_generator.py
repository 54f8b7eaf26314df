#!/usr/bin/env python3

PRIMITIVE = 0x409  # x^10 + x^3 + 1
ROOTS = 16


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= PRIMITIVE
    return product


def generator():
    coefficients = [1]
    root = 1
    for _ in range(ROOTS):
        shifted = [0] + coefficients
        scaled = [multiply(c, root) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]
        root = multiply(root, 2)
    return coefficients


def main():
    coefficients = generator()
    assert coefficients[ROOTS] == 1
    for index in range(ROOTS):
        print(f"g_{index} = 10'h{coefficients[index]:03x}")


if __name__ == "__main__":
    main()
