#!/usr/bin/env python3
"""Compare the hand-off views of two writes of one final database, byte for byte.

usage: compare_views.py first-folder second-folder file...

Each named file must exist in both folders and be equal. A difference is reported with the
first line at which the files part. The last line is the verdict; the exit status is 1 on any
difference or missing file.
"""

import os
import sys


def first_difference(first, second):
    with open(first, 'rb') as a, open(second, 'rb') as b:
        left = a.read().split(b'\n')
        right = b.read().split(b'\n')
    for number, (x, y) in enumerate(zip(left, right), 1):
        if x != y:
            return number, x.decode(errors='replace').strip(), y.decode(errors='replace').strip()
    if len(left) != len(right):
        number = min(len(left), len(right)) + 1
        return number, f'{len(left)} lines', f'{len(right)} lines'
    return None


def main():
    if len(sys.argv) < 4:
        print('view repeat: FAIL, usage: compare_views.py first-folder second-folder file...')
        return 1
    first_dir, second_dir, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = 0
    for name in names:
        first = os.path.join(first_dir, name)
        second = os.path.join(second_dir, name)
        missing = [path for path in (first, second) if not os.path.isfile(path)]
        if missing:
            print(f'{name}: missing {", ".join(missing)}')
            failed += 1
            continue
        difference = first_difference(first, second)
        if difference:
            number, x, y = difference
            print(f'{name}: differs from line {number}: "{x}" against "{y}"')
            failed += 1
        else:
            print(f'{name}: equal, {os.path.getsize(first)} bytes')
    if failed:
        print(f'view repeat: FAIL, {failed} of {len(names)} views differ between two writes or are missing')
        return 1
    print(f'view repeat: PASS, {len(names)} views equal between two writes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
