Trial synthesis and the engine count
====================================

The first synthesis of the whole RTL at ENGINES = 8 (slow corner, registers
kept, low effort, no layout) gave 142,594 cells, 54,834 of them registers, and
53,999 um2 of cell area. The estimate met 709 ps with no spare.

====================== ========= ==========
part                   registers share
====================== ========= ==========
one engine tile        5,960     8 copies
one link column        265       8 copies
interfaces, ring, regs 2,900     once
====================== ========= ==========

Most of a tile's registers are the ingress queue (22 beats of 129 bits, about
2,840 flops) and the 12 SRAM wrappers' input and capture registers. The queue
depth follows from the review finding on contiguous hub bursts, so it stays.

At eight engines the block is 1.7 times the planned 85,000 cells. The
figure of 110,000 cells that sign-off was then taken to fit on this machine
came from no run. The eight-engine derivative of release 2.0, at 137,440
cells on later RTL, went through the whole sign-off in 148 minutes with
three jobs (run derivative_8e). The cell count scales with the
engine count at about 16,800 cells an engine plus about 8,000 shared, so the
counts are about 92,000 at five engines and 109,000 at six. Five comes nearest
85,000, and we set ENGINES = 5 (30 macros). The function of each engine is
unchanged. The planned size in the documents follows the synthesis at five
engines.
