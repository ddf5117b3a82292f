SHG interface
=============

This page gives what is seen at the ports and in the registers of ``shg``,
fully enough to verify the block from. The formats of the words are in
:doc:`plan`.

Ports
-----

Every port is on ``clk`` unless the table says otherwise.

=========================  =====  =======  =====================================
Port                       Dir    Width    Function
=========================  =====  =======  =====================================
``clk``                    in     1        Core clock, 75 MHz
``rst_n``                  in     1        Core reset, active low, asynchronous
``laneN_data``             in     32       Event or configuration word, N = 0..3
``laneN_valid``            in     1        Word valid
``laneN_ready``            out    1        Word taken when valid and ready;
                                           driven from a flop
``readout_data``           out    32       Frame or reply packet word
``readout_valid``          out    1        Word valid
``readout_last``           out    1        Last word of a packet
``readout_ready``          in     1        Word taken when valid and ready
``cardiac_trigger``        in     1        R-wave trigger, asynchronous,
                                           rising edge, high and low for at
                                           least two ``clk`` periods (26.7 ns)
``respiratory_trigger``    in     1        Respiratory trigger, asynchronous,
                                           rising edge, high and low for at
                                           least two ``clk`` periods (26.7 ns)
``timebase_clk``           in     1        Time reference, 10 MHz
``timebase_rst_n``         in     1        Time-base reset, active low,
                                           asynchronous
``scan_in``                in     9        Scan chain inputs
``scan_out``               out    9        Scan chain outputs
``scan_en``                in     1        Scan shift enable, low in use
``test_mode``              in     1        Test mode, low in use
=========================  =====  =======  =====================================

Registers
---------

Addresses are 8 bits and values up to 30 bits. A value is returned with
zeros above its width. Every writable register can only be written while
acquisition is stopped and both sets are free (see :doc:`plan`). The
counters saturate at their top value and are cleared by reset and by a
start.

============= ============== ====== =========== ============ ===============================================
Address       Name           Width  Access      Default      Meaning
============= ============== ====== =========== ============ ===============================================
0x00          STATUS         4      read        0            [0] running, [1] time base running,
                                                             [2] flip pending, [3] the clear after
                                                             ``rst_n``, which no read can see, so it
                                                             reads 0
0x01          CARDIAC_GATES  5      read/write  8            Cardiac gates N, 0 counts as 1, over 16 as 16
0x02          RESP_GATES     4      read/write  1            Respiratory gates N, 0 counts as 1, over 8 as 8
0x03          VIEW_BASE      9      read/write  0            First view of the sector
0x04          RADIAL_OFFSET  11     read/write  16           Signed, added to ``trans_a - trans_b``
0x05          RADIAL_SHIFT   2      read/write  0            Radial mashing shift
0x06          PLANE_SHIFT    3      read/write  5            Plane shift of ``ring_a + ring_b``
0x07          MAX_RING_DIFF  6      read/write  63           Largest ring difference taken
0x08          FRAME_COUNT    6      read/write  1            Frames in the table, 0 counts as 1, over 32 as 32
0x09          FRAME_UNIT     16     read/write  9999         Ticks per frame unit, less one
0x10          REJECTED       30     read        0            Words discarded: out of range, stray
                                                             configuration words
0x11          ACCEPTED       30     read        0            Events tagged to a set
0x12          TB_RESTARTS    16     read        0            Time-base restarts seen
0x13          RR_AVERAGE     26     read        0            Cardiac running average, ticks
0x20 to 0x3F  FRAME_LENGTH   24     read/write  0            Length of frame ``address - 0x20`` in
                                                             frame units, 0 never ends
============= ============== ====== =========== ============ ===============================================

A read of an unused address returns status 2 and a value of 0.

Where requests meet
-------------------

======================================  ====================================================
Case                                    Outcome
======================================  ====================================================
Two or more lanes to one bin in one     Each counts once. The pushes enter the bank queue in
cycle                                   lane order.
Increments to one word back to back     Each counts once. The younger takes the older's
                                        result from the forwarding path, and the read data
                                        of a same-edge write is never used.
Two lanes to one bank with a full       The lower lane is pushed first. A lane whose push
queue                                   does not fit stalls, and its word is kept.
A switch in the cycle of a take         The event counts in the old or the new set, exactly
                                        once. Which one is free.
A switch while the other set is         One flip is held and every lane stalls until the
closed or streaming                     other set is free. The new set takes the label
                                        current at the flip.
A stop followed by a mapping write      The write is held, with lane 0 behind it, until no
                                        increment is in flight and the last packet has gone.
                                        Events before the stop use the old mapping.
Words on lane 0 behind a held write     They wait in the intake and belong to no set.
Events while stopped                    Taken and discarded before tagging, on every lane.
A reply while a frame packet goes out   The reply waits for the end of the packet.
The streamer's clear and its read       Each word is read on port 1 and cleared on port 0 at
                                        a later edge, so the clear never meets its read.
The increment pipeline and the          They never share a macro: a set streams only when
streamer                                none of its increments is in flight.
``rst_n`` in mid-traffic                Lanes and readout drop to not ready and not valid.
                                        Counts in both sets are lost, and both sets are
                                        cleared. The next start gives clean frames.
``timebase_rst_n`` in mid-traffic       Events keep counting in the open set. The frame
                                        timer and the gates pause until the count steps
                                        again, and ``TB_RESTARTS`` counts one, or two
                                        where the core samples the count as it clears.
Both resets together                    Each does what it does alone.
First cycle after ``rst_n`` clears      A word taken in the first cycle with
                                        ``laneN_ready`` high is handled normally.
First tick after ``timebase_rst_n``     The first step of one after the release is a tick.
``timebase_clk`` stops                  After 16 core cycles the time base reads as
                                        stopped. No ticks, so frames and gates pause.
======================================  ====================================================
