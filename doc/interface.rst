Interface
=========

This note says what a user of the board sees at the pins, in the output stream
and in the registers. Formats are defined once in the specification (Lane
frame, Block format, Output link, Return link, Register map) and are only
referred to here. Where two requests can meet on one address or resource, the
outcome is given, or it is stated that the order is free.

Pins
----

===================  =====  ======================  ===========================================
Port                 Dir    Standard                Function
===================  =====  ======================  ===========================================
``bc_clk``           in     LVDS, 2.5 V, left       40.08 MHz bunch-crossing clock, GPLL input
``lane[15:0]``       in     LVDS, 2.5 V             480.96 Mb/s lanes, 0-7 left, 8-15 right
``trigger_in``       in     LVDS, 2.5 V, left       A/B trigger channel, 80.16 Mb/s
``return_in``        in     LVDS, 2.5 V, right      return link, 100.2 Mb/s, 8b/10b
``out_data[15:0]``   out    LVDS, 2.5 V, right      output link pairs, 400.8 Mb/s, 8b/10b
``out_clock``        out    LVDS, 2.5 V, right      forwarded clock, 200.4 MHz (1010 pattern)
``busy_out``         out    LVDS, 2.5 V, left       reserved busy output, held low
``flash_cs_n``       out    LVCMOS33, bank 8        SPI flash select
``flash_mosi``       out    LVCMOS33, bank 8        SPI flash data out
``flash_miso``       in     LVCMOS33, bank 8        SPI flash data in
``flash_wp_n``       out    LVCMOS33, bank 8        held high
``flash_hold_n``     out    LVCMOS33, bank 8        held high
``reset_n``          in     LVCMOS33                board reset, active low, power-on class
``led[3:0]``         out    LVCMOS33                status lights
===================  =====  ======================  ===========================================

The pin numbers and banks are in the pin plan (specification, Top level) and
in the LPF. The flash clock leaves through USRMCLK on the configuration clock
pin.

Lanes
-----

* Each lane is mesochronous with ``bc_clk`` at an unknown, slowly drifting
  phase. A lane that realigns on its own locks within 1,000 clean frames.
  After start-up or a clock return the lanes share one alignment engine and
  are scanned one after another, so the last of sixteen delivers after about
  6,600 frames (1.6 ms), inside the board's 10 ms.
* A locked lane follows a drift of its phase by itself, also past one bit
  period, at up to 0.05 ps a frame (200 ps per ms) with jitter up to 100 ps
  peak, and only the tap in its status register changes while it does. The
  tap moves on the bits that RS corrects, so an approach to an edge can
  still deliver frames beyond correction, and an edge with little or no
  jitter can cost a lock loss instead. Faster drift makes both more likely.
  A lock loss is reported, and the lane relocks within 1,000 frames.
* A lane reports its lock in its status register and with a lane-locked event,
  which names the first frame delivered by its frame count and its leading
  56 scrambled data bits. Every frame after that one is delivered, in order,
  until a lane-lock-lost event. That event names the last frame delivered by
  its frame count, and every frame up to it is decoded whole before the
  elinks restart. The last frames before a loss are delivered as sampled, so
  they can carry errors beyond correction.
* No data from a frame before the named frame reaches a block.
* A lane keeps up to two lane-lock-lost events and one lane-locked event
  until the record FIFO has room for them. A lane that relocks while its
  previous lane-locked event still waits there does not deliver until that
  event has left. It keeps judging its frames meanwhile, and a bad frame
  sends it back to the search and eye scan. This happens only when the
  record FIFO stays without room from a lock through a loss and the next
  relock. That needs a pause far longer than the 50 us below,
  or more records than the specification's rates give.
* A clock loss or ``reset_n`` ends the delivery of every lane without a
  lane-lock-lost event. After a clock loss the clock-lost event stands for
  it. Every elink then restarts at sequence number zero, with flags 10 and 11
  set in its first block. A lane that lost lock before the supervisor saw the
  clock go may still report and count that loss.
* Frames whose codewords cannot be corrected are delivered uncorrected. A
  character belongs to the frame that carries its last bit, and a subchunk
  carries the RS flag when any character received while it is open, its SOP
  and EOP included, belongs to such a frame.

Output stream
-------------

* Blocks of one elink leave in sequence-number order. The sequence numbers of
  an elink are consecutive except after an overflow event, which names the
  next sequence number, and after an output-FIFO-flushed event.
* Blocks of different elinks have no defined order relative to each other.
* Replies leave in command order. A reply, event, trigger or slow-control
  record is never split by another record.
* Events of one source leave in the order they happened. A lane's
  lane-lock-lost and lane-locked events are never merged or dropped while
  they wait (see Lanes for the hold this needs). Events and blocks of one
  lane have no defined order relative to each other, except that the
  lane-locked event leaves before any block holding data from the named frame.
* While paused (after XOFF, from the next record boundary), only idle words
  are sent. After XON the queued records and blocks follow without loss,
  provided the pause did not exceed 50 us at full occupancy. Longer pauses
  can overflow elink rings, which is reported by overflow events.

Return link commands
--------------------

==============================================  ==========================================================
Situation                                       Outcome
==============================================  ==========================================================
Two commands to one register                    Executed in arrival order. A read after a write returns the
                                                written value. Each gets its own reply, in order.
Register write against a lane mode change       The write takes effect at the lane's next frame boundary.
in progress                                     Open chunks of that lane end truncated. Frames before the
                                                boundary are decoded in the old mode.
Register read during a pause                    The command executes at once. Its reply waits in the record
                                                FIFO and leaves after XON, in order with other replies.
XOFF or XON between command bytes               Acts at once. The command continues.
Any other K character or a code violation       The command is dropped, without reply, and counted as a
inside a command                                command error (byte 14 of the next reply, 0x000B).
Command with a bad CRC                          Dropped without reply and counted as a command error.
Command arriving while the output domain        Not received. The return receiver accepts nothing during
is in reset                                     reset. The first command that starts after reset ends is
                                                received.
Command arriving while the core domain is       Held in the return receiver, taken in the first core cycle
in reset                                        after the reset and executed. No reply is lost. Further
                                                commands that end before that are dropped as in the next
                                                row.
Command ending while the previous one still     Dropped whole, without reply, and counted. The reply of
waits to be taken by the core                   the next command passed on gives the number dropped and
                                                the tag of the first (bytes 12 and 13), and 0x000C sums
                                                them. Every other command executes intact and replies in
                                                order. Outside a core reset this needs the reply queue
                                                full, that is the record FIFO without room for about
                                                6 us while commands arrive at the full rate.
Reply missing, next reply with bytes 12 and 14  The missing command was executed and its reply was
zero                                            discarded by a core reset, an output-domain reset
                                                discarded it, or it was lost on the link before its
                                                K27.7 was recognised.
Output-domain reset while a command waits to    The command is discarded without reply and not counted.
be taken by the core                            Drops and command errors not yet passed on are lost.
Read of 0x0005 to 0x000A while a trigger        Returns the record being offered, or the last one
record is in flight                             offered. The result is fixed only for a command that
                                                ends at least 2 us after the last accept, outside a
                                                pause (specification, Trigger counters).
Read of 0x000B or 0x000C                        Includes the counts carried by the read itself.
Read of 0x0030 + n or 0x0040 + n while lane n   Returns the group that lane n held two core cycles before
completes a new slow-control group              the cycle in which the reply is written, which is the old
                                                group or the new one. The two halves are two commands and
                                                can come from different groups (specification, Group
                                                reads).
Read of 0x0030 to 0x004F while records wait     The read goes ahead and is answered 3 to 7 core cycles
for the record mux                              after it asks, with or without record FIFO room. Records
                                                keep their order and their round-robin turn, each
                                                delayed by at most four cycles per read. With record FIFO
                                                room, a waiting record is granted between two reads.
Write to 0x0030 to 0x004F                       As any read-only register, status 3 and no effect. Only the
                                                read opcode fetches the group.
Core-domain reset while a command waits for     The command and the replies still queued are discarded.
room in the reply queue
Write to a read-only register                   No effect, reply status 3.
Write to a lane's realign bit while the lane    The lane restarts its search. A lane-lock-lost event is
is locked                                       sent if it had delivered a frame since it locked.
Flash register access while a flash operation   Status 5 (busy), no effect. A status read and an abort
runs                                            (command 0x00) are served.
Flash program or erase at or above 0x800000     Refused with status 4. Nothing is sent to the flash.
(golden image, jump record)
Core reset or abort during a flash operation    The select rises at once. A cut instruction is dropped
                                                by the flash unless it had ended on a byte boundary,
                                                and the next command waits for the flash to be idle
                                                (specification, Flash access).
==============================================  ==========================================================

Block buffers
-------------

==============================================  ==========================================================
Situation                                       Outcome
==============================================  ==========================================================
Scrubber write-back against a builder write     The builder write is always taken. A write-back to a word
to the same word                                written after the scrubber read it is cancelled.
Scrubber write-back against a merge read of     Decided by the port-pipeline rules (specification, Block
the same word                                   ownership protocol). The merge never receives undefined
                                                data.
Builder needs a block the merge still holds     The elink overflows: characters are dropped until a block
                                                is free and a SOP arrives, and an overflow event is sent.
Flush timer expiry during a chunk               The subchunk closes with a first or middle trailer, the
                                                block closes with the flushed flag, and the chunk continues
                                                in the next block.
==============================================  ==========================================================

Resets
------

A reset of one clock domain alone has the effects given in the specification
(Resets). In every case the port behind a domain in reset accepts nothing, and
the first access after the reset ends is served normally. Configuration
registers keep their values through every reset except power-on and
``reset_n``.
