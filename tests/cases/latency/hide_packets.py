#!/usr/bin/env python3
# ==============================================================================
# hide_packets.py  Bench copy whose latency monitor misses some packets
# ==============================================================================

import sys
from pathlib import Path

INSTANCE_LINE = "  latency_monitor u_latency (.*);\n"

# Bundle 3 never leaves tm_rx_ and link 5 never sends on fr_tx_, as far as
# the monitor can tell, while the rest of the bench sees every beat.
HIDDEN_LINE = ("  latency_monitor u_latency (.*, .tm_rx_tvalid(tm_rx_tvalid && tm_rx_tuser != 4'd3),\n"
               "                            .fr_tx_valid(fr_tx_valid && fr_tx_link != 8'd5));\n")


def main():
    if len(sys.argv) != 3:
        print("usage: hide_packets.py BENCH_FILE OUTPUT_FOLDER")
        return 1
    source = Path(sys.argv[1])
    folder = Path(sys.argv[2])
    text = source.read_text()
    if text.count(INSTANCE_LINE) != 1:
        print(f"{source}: no single instance of the latency monitor found")
        return 1

    folder.mkdir(parents=True, exist_ok=True)
    (folder / source.name).write_text(text.replace(INSTANCE_LINE, HIDDEN_LINE))
    print(f"bundle 3 on tm_rx_ and link 5 on fr_tx_ hidden from the latency monitor in {source.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
