#!/usr/bin/env python3
import math
import sys


def root(index):
    return round(2 ** 19 / math.sqrt(1024 * index + 512))


def main():
    table = [(index, root(index)) for index in range(16, 64)]
    if len(sys.argv) > 1 and sys.argv[1] == "--sv":
        for index, value in table:
            print(f"      6'd{index}: root = 12'd{value};")
        return
    for index, value in table:
        print(index, value)


if __name__ == "__main__":
    main()
