First synthesis and the number of columns
=========================================

The plan estimated 28,000 cells for a partition and 20,000 for the top,
and allowed ``COLUMNS`` to drop from 4 to 2 if the partition came out
too large. The first synthesis of the whole RTL at the slow corner, with
registers kept by name and the partitions as black boxes in the top,
gave:

======================================  ========  =========  =========
Level                                   Cells     Registers  Macros
======================================  ========  =========  =========
``rdo_partition`` (``COLUMNS`` = 4)     12,603    3,090      4
``rdo_top`` without the partitions      18,663    6,343      4
``rdo_event_buffer`` alone              8,657     3,848      --
``rdo_trigger`` alone                   1,983     600        --
======================================  ========  =========  =========

The partition is well under the estimate, so ``COLUMNS`` stays at 4, the
top of its range, and the block keeps one partition per four columns as
planned. Nothing was added to reach the estimate. The event buffer is
about twice the plan's 4,500 cells: its 3,136 slot flops and the
64-to-1 column fetch multiplexer make up most of it.

The top's 6,240 scan flops set its chain count. At the partition's chain
length of 772 flops, nine top chains of about 694 flops are needed, so
the scan ports are 25 bits wide.
