"""Write a mutated copy of one RTL module for tools/mutants/prove.sh.

python3 tools/mutants/mutate.py CASE OUTPUT prints the module and its original source.
"""

import sys

# The last CORDIC stage reads y only for its sign. The first case is the survivor of the
# mutant draw (bit 10 of y[15] stuck at 1 in that test); the second sticks the sign bit
# itself, which a proof must refuse.
LAST_STAGE_SIGN = "      if (y[i] < 0) begin\n        turn[i+1] <= turn[i] - arctangent(i);\n"


def last_stage_stuck(mask):
    return ("      if (((i == ITERATIONS - 1) ? (y[i] | 21'sh%x) : y[i]) < 0) begin\n"
            "        turn[i+1] <= turn[i] - arctangent(i);\n" % mask)


CASES = {
    "cordic_y10": ("publish_cordic", "rtl/publish_cordic.sv", LAST_STAGE_SIGN, last_stage_stuck(1 << 10)),
    "cordic_y20": ("publish_cordic", "rtl/publish_cordic.sv", LAST_STAGE_SIGN, last_stage_stuck(1 << 20)),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit("usage: mutate.py %s OUTPUT" % "|".join(sorted(CASES)))
    top, source, old, new = CASES[sys.argv[1]]
    text = open(source).read()
    if text.count(old) != 1:
        sys.exit("%s: the text to mutate is not there exactly once" % source)
    open(sys.argv[2], "w").write(text.replace(old, new))
    print(top, source)


if __name__ == "__main__":
    main()
