#!/usr/bin/env python3
"""The generator's comparison of noise at both lane counts, with the one-lane reciprocal in the
form of releases 1.0 to 1.2 (c 2^29 / S for c cycles). The comparison must stop the generator."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402

model = gen_cases.model
process_block = model.process_block
reciprocal = model.reciprocal


def pair_count_reciprocal(cycles, error_sum):
    if error_sum == 0:
        return model.RECIP_MAX
    return min((cycles << 29) // error_sum, model.RECIP_MAX)


# At one lane the symbol count is the cycle count, so only the shift differs from the model
def faulty_process_block(pairs, coef_set, previous, following, lanes=2):
    model.reciprocal = pair_count_reciprocal if lanes == 1 else reciprocal
    try:
        return process_block(pairs, coef_set, previous, following, lanes)
    finally:
        model.reciprocal = reciprocal


model.process_block = faulty_process_block
try:
    case, _ = gen_cases.noise_half_rate()
except ValueError as error:
    print('comparison failed as it should: %s' % error)
    sys.exit(0)
print('MISSED: the comparison passed with the one-lane reciprocal formed from the pair count')
for row in case.comparison:
    print('    block %2d  n %3d  S %9d  R %5d at one lane, %5d at two' % row)
sys.exit(1)
