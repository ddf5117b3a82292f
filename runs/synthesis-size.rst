Synthesis size and queue depth
==============================

The first synthesis of the whole RTL at the slow corner (ss_100C_1v60,
flat, registers kept, eight macros counted as cells) was run at each
accepted queue depth, to set ``QUEUE_DEPTH`` nearest the planned 36,000
cells. The RTL was that of commit 740c1fb with the configuration unit of
866fba8.

=============  ======  =========
QUEUE_DEPTH    Cells   Registers
=============  ======  =========
6              12,443  3,429
8              13,323  3,521
16             16,138  3,885
=============  ======  =========

Depth 16 comes nearest, so it is the default. These counts then replaced
the estimate: the specification's planned size is about 16,500 cells. The block stays under the
estimate because every unit is smaller than the plan assumed: a bin mapper
is a few adders and compares (about 175 cells), a queue entry holds 11 bits,
and the configuration registers and frame table are the only large stores
outside the macros. Nothing was added to reach the estimate, and no function
was cut.

Cells by unit at depth 16, as the synthesis report groups them (16,138 cells in all):

================================  ======
Unit                              Cells
================================  ======
Bank queues (4)                    5,452
Configuration and registers        2,301
Increment pipelines (4)            1,777
Phase units (2)                    1,058
Top level, macro port selection      975
Streamer                             932
Frame timer and trigger edges        838
Bin mappers (4)                      694
Set manager                          558
Macro wrappers (8)                   469
Intakes (4)                          433
Time base, both sides                419
Bank router crossbar                  86
Synchronizers                         70
Clock gates (16)                      38
Reset synchronizer                     2
================================  ======
