FIR_TAPS from the trial synthesis
=================================

The specification plans six taps per lane and accepts four to eight, with no
change to throughput, and asks for the value that comes nearest 31,000
placed cells. We synthesized the whole chip at the slow corner for 4, 6 and
8 taps (same RTL otherwise, registers kept) and placed the 6-tap netlist
(run place_core52).

=========  =================  =========  =========================
FIR_TAPS   synthesized cells  registers  placed standard cells
=========  =================  =========  =========================
4          31,777             10,471     not placed
6          34,208             10,905     39,778 (place_core52)
8          36,743             11,293     not placed
=========  =================  =========  =========================

Synthesized counts include the 72 pads, the eight macros and tie cells.
Placed cells add the scan-enable tree (1,562 buffers) and placement repair.
Each step of two taps moves the count by about 2,500 cells, so even four
taps land near 37,000 placed cells. The gap to 31,000 lies in the
common-mode stage, whose delay lines hold 128 strips of 26 bits per lane
pair (3,328 flops a pipeline, against the plan's 4,100 cells for the whole
stage). We set FIR_TAPS to 4, the nearest value, and cut no function.
