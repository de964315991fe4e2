#!/usr/bin/env python3
# ============================================================================
# check_pn_model.py    Model short PN codes against the standard
# ============================================================================

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Expected chips
# ----------------------------------------------------------------------------
# The chips follow the standard's recursions
# i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2) and
# q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^ q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3)
# with a 0 inserted after the run of 14 zeros. Each string starts with bit 0
# of the loaded state. State 0x4000 is the end of the run of 14 zeros, so its
# second chip is the inserted zero and its third a 1.
CASES = (
    # PN I    chips of I                          PN Q    chips of Q
    (0x4000, "00101010010011101000110111100110", 0x4000, "00100111101011101011010011100010"),
    (0x0002, "01010010011101000110111100110010", 0x0002, "00111101011101011010011100010100"),
    (0x7FFF, "10011000111010011110110101110111", 0x7FFF, "10001010011010011011000101111001"),
    (0x1234, "00010111000100001011010000000000", 0x5A5A, "01100001111001011010100001010111"),
)

PERIOD = 1 << 15


def check_chips(model):
    failures = 0
    for pn_i, chips_i, pn_q, chips_q in CASES:
        codes = model.CodeGenerator(pn_i, pn_q, 0x2AAAAAAAAAA, 0, 0)
        got_i = ""
        got_q = ""
        for _ in range(len(chips_i)):
            bit_i, bit_q = codes.bits()
            got_i += str(bit_i)
            got_q += str(bit_q)
            codes.step()
        for name, state, expected, got in (("I", pn_i, chips_i, got_i),
                                           ("Q", pn_q, chips_q, got_q)):
            verdict = "pass" if got == expected else "FAIL"
            print(f"PN {name} from 0x{state:04X}  {verdict}")
            if got != expected:
                print(f"  expected {expected}\n  got      {got}")
                failures += 1
    return failures


def check_period(name, step, start):
    """Steps from `start` until the state comes back. Every state met on the
    way is new, so a return at 2^15 means that all 15-bit states, 0 among
    them, lie on one sequence."""
    seen = {start}
    state = step(start)
    steps = 1
    while state != start and steps <= PERIOD:
        if state in seen:
            break
        seen.add(state)
        state = step(state)
        steps += 1
    if state == start and steps == PERIOD:
        print(f"PN {name} period {steps} from 0x{start:04X}  pass")
        return 0
    ending = "back" if state == start else f"in a loop at 0x{state:04X}"
    print(f"PN {name} period from 0x{start:04X}  FAIL: {ending} after {steps} steps, "
          f"expected back after {PERIOD}")
    return 1


def main():
    default_model = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__)))), "model")
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=default_model,
                        help="folder that holds rld_model.py")
    options = parser.parse_args()
    sys.path.insert(0, os.path.abspath(options.model))
    import rld_model

    failures = check_chips(rld_model)
    failures += check_period("I", rld_model.pn_i_step, 0x4000)
    failures += check_period("Q", rld_model.pn_q_step, 0x4000)
    failures += check_period("I", rld_model.pn_i_step, 0x0000)

    if failures:
        print(f"PN MODEL FAIL: {failures} checks")
        sys.exit(1)
    print("PN MODEL PASS")


if __name__ == "__main__":
    main()
