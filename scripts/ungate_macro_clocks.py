#!/usr/bin/env python3
# The equivalence run of release 1.2 against 1.1 takes a copy of the netlist
# with each gated SRAM clock pin joined to the block's clock, because those
# pins are where the two differ by design.
import argparse
import re
import sys

MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeregfile_128x64")
CLOCK_PINS = ("clk", "wclk", "rclk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--expect", type=int, default=10)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"^\s*(%s)\s+(\S+)\s*\((.*?)\);" % "|".join(MACROS), re.M | re.S)
    pin = re.compile(r"\.(%s)\(\s*([^()]*?)\s*\)" % "|".join(CLOCK_PINS))
    joined = []

    def join_pins(match):
        def reconnect(pin_match):
            if pin_match.group(2) == args.clock:
                return pin_match.group(0)
            joined.append("%s/%s was %s" % (match.group(2), pin_match.group(1), pin_match.group(2)))
            return ".%s(%s)" % (pin_match.group(1), args.clock)
        return match.group(0)[:match.start(3) - match.start(0)] + pin.sub(reconnect, match.group(3)) + \
            match.group(0)[match.end(3) - match.start(0):]

    text = instance.sub(join_pins, text)
    for line in joined:
        print("ungate: " + line)
    if len(joined) != args.expect:
        print("FAIL ungate: %d SRAM clock pins found, %d expected" % (len(joined), args.expect))
        sys.exit(1)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
