Partition, first floorplan: shared macro channels
=================================================

The first partition floorplan followed the plan: the four latency buffers
in two back-to-back pairs, each pair's pins facing one shared 40 um
channel, the stack centred between two columns of rows. The RTL was the
partition's first full version (about 12,700 cells after synthesis), with
the project's constraints.

Global routing failed (GRT-0116). 460 nets had to leave one channel
across 278 tracks, the worst area was at 140% of what detailed routing can
fill, and 3.0% of the die was over 100%. The channel carries every
macro pin of both macros of a pair, their interface registers, and the
lane rows that they connect to above the stack, and its two mouths are
too narrow for them.

The fix was the plan's fallback: a 50 um channel for each macro. The
lower macro of each pair faces its pins south (R0), the upper one north
(MX), and the two middle channels merge into one 100 um channel. The
bottom of the stack moved from y = 52.92 to 102.06 um.

=========================  ===========================  ====================
Figure                     Shared channels              One channel a macro
=========================  ===========================  ====================
global-route overflow      GRT-0116, worst 140%         none, worst 98%
die area over 100%         3.0%                         0.0%
=========================  ===========================  ====================

The run record of the second floorplan is "Partition, one channel a
macro".
