#!/usr/bin/env python3
"""Fault for the timed runt overlap run: the joint reset clears the record FIFO's write side alone.

Writes a module for the simulation that, once the power-up reset is over, holds high the reset pin
of every register of the FIFO's read side that the joint reset clears, in all four partitions of
the routed netlist. Their pointers then keep their values through a joint reset. The power-up
reset itself is left whole, since a never-cleared read side would start unknown.
"""

import re
import sys

READ_SIDE = (r"written_rd|fetch_pointer|fetch_valid|sram_data_valid|tail|popped|pop_stage[12]|freed_gray"
             r"|view|rec_data|u_write_sync\.stage[12]")
FLOP = re.compile(r"^\s*sg13g2_\w*df\w*\s+(\\u_record_fifo\.(?:" + READ_SIDE + r")[\[$]\S*)\s", re.M)


def main():
    netlist, target = sys.argv[1:]
    flops = FLOP.findall(open(netlist).read())
    if len(flops) < 90:
        sys.exit(f"only {len(flops)} read side flops found")
    lines = ["module runt_read_side_kept;", "  initial begin", "    wait (runt_overlap_tb.fab_reset_checks);", "    #200;"]
    for site in range(4):
        for flop in flops:
            lines.append(f"    force runt_overlap_tb.dut.u_site{site}.{flop} .RESET_B = 1'b1;")
    lines += ["  end", "endmodule", ""]
    open(target, "w").write("\n".join(lines))
    print(f"{len(flops)} read side flops of the record FIFO in each partition left out of the joint reset")


if __name__ == "__main__":
    main()
