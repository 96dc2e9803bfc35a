Flash access
~~~~~~~~~~~~

The configuration flash holds two images: the operating image, which the
device loads at every start, and a golden image, which it loads when the
operating image fails. ``flash_master`` lets the host read the whole flash
and rewrite the operating image through four registers at 0x0200 to 0x0203.
It never programs or erases the golden image. It is a single-bit SPI master
in the core domain (SPI mode 0). SCK leaves through ``USRMCLK`` on the
configuration clock pin, and the select and data lines are the bank 8
configuration pins. All control state is triplicated. Only the data word and
the shift path into it are single.

Every command is answered at once. An operation started through the command
register runs in the background while the host polls the busy bit, so a
64 KB erase never holds the register file and no other command is dropped
because of it.

=====================  ======  =====  ================================================
Port                   Dir     Width  Use
=====================  ======  =====  ================================================
``clk``                in      1      core clock
``reset``              in      1      ``rst_core``
``request``            in      1      held command in 0x0200..0x020F, from the
                                      register file
``opcode``             in      8      0x01 read, 0x02 write (the only opcodes that
                                      raise ``request``)
``address``            in      4      command address bits 3:0
``write_data``         in      32     command data
``done``               out     1      accepts the command, the same cycle as
                                      ``request``
``read_data``          out     32     reply data of a read, with ``done``
``reply_status``       out     8      reply status, with ``done``
``flash_sck``          out     1      to ``USRMCLKI``, voted
``flash_cs_n``         out     1      to the pin, voted
``flash_mosi``         out     1      to the pin, voted
``flash_miso``         in      1      from the pin
=====================  ======  =====  ================================================

``done`` equals ``request``: every access is answered in the cycle in which
the register file presents it, and its effect is taken at that clock edge.

Flash map
^^^^^^^^^

We assume a 128 Mbit flash (16 MB) with 3-byte addresses, 256-byte pages,
4 KB sectors and 64 KB blocks. The upper half is the protected region.

=======================  =====================  ==============================  ==========
Region                   Addresses              Content                         Master
=======================  =====================  ==============================  ==========
operating                0x000000..0x7FFFFF     operating image slot at 0       read, program,
                                                                                erase
golden                   0x800000..0xFEFFFF     golden image slot at 0x800000   read only
jump record              0xFFFF00..0xFFFFFF     jump to 0x800000, in the last   read only
                                                64 KB block
=======================  =====================  ==============================  ==========

An image slot is 256 bytes of 0xFF followed by the packed bitstream, as the
vendor's tools lay it out. The LFE5U-85F bitstream is 1,927,725 bytes
uncompressed (``ecppack`` without ``--compress``, measured on a small
design), so a slot needs at most 1,927,981 bytes, 30 blocks of 64 KB. The
flow packs with ``--compress``, which only makes the images smaller. Each
region has room for more than four uncompressed images, and the golden image
can be checked and repaired by a programmer without moving either boundary.

Registers
^^^^^^^^^

===========  =======  ======================================================================
Address      Access   Content
===========  =======  ======================================================================
0x0200       RW       address: [23:2] word address in bytes, [1:0] and [31:24] read zero
                      and are ignored on write
0x0201       RW       data: byte k in bits 8k+7:8k is the flash byte at address + k
0x0202       RW       command: a write starts the command in bits 7:0 (bits 31:8 are
                      ignored). A read returns the last command code from 0x01 to 0x05
                      that was written while idle, refused or not
0x0203       RO       status: [0] busy, [1] refused, [2] write enable failed,
                      [3] aborted, [31:4] zero
0x0204..20F  --       unmapped, every access answered with status 1 and no effect
===========  =======  ======================================================================

Every register of the unit is zero after a core reset, so a core reset alone
clears them, unlike the other registers of the register map.

Status bit 0 is high from the edge that accepts a command with code 0x01 to
0x05 (and not refused) until the operation has ended. Bits 1 to 3 describe
the last command written while idle or the last abort. Every command write
that is served clears all three, and then:

* refused is set when a program or erase is refused (below);
* write enable failed is set when the flash does not report its write enable
  latch after the write enable instruction, and the operation stops there
  with no program or erase sent;
* aborted is set when an abort stops a running operation.

Commands
^^^^^^^^

=====  ========================  ==========================================================
Code   Command                   Operation
=====  ========================  ==========================================================
0x00   abort                     Stops the running operation, if any, at once (as a core
                                 reset stops it, below). No effect when idle, apart from
                                 clearing status bits 1 to 3.
0x01   read                      Reads the 4 bytes at the word address into data. The
                                 address then advances by 4.
0x02   program                   Programs the 4 bytes of data at the word address, and
                                 waits until the flash has finished. The address then
                                 advances by 4. Refused in the protected region.
0x03   erase sector              Erases the 4 KB sector that holds the address, and waits
                                 until the flash has finished. Refused in the protected
                                 region.
0x04   erase block               Erases the 64 KB block that holds the address, and
                                 waits. Refused in the protected region.
0x05   read identification       Reads the JEDEC identification into data: bits 7:0
                                 manufacturer, 15:8 memory type, 23:16 capacity, 31:24 the
                                 byte the flash sends next (not defined).
=====  ========================  ==========================================================

The address advances only when the read or program ends normally, and it
wraps from 0xFFFFFC to 0. Programming only clears bits, as usual for NOR
flash, so a word must be erased before it is written with new content. The
4 bytes of a program never cross a page, because the address is
word-aligned.

Answers
^^^^^^^

The reply status extends the register map's codes 0 to 3 with three codes of
this unit:

======  ====================================================================
Status  Meaning
======  ====================================================================
0       done
1       unmapped (0x0204 to 0x020F)
3       write to the read-only status register, no effect
4       refused: program or erase in the protected region, no SPI traffic
5       busy: an operation is running, no effect
6       unknown command code (0x06 to 0xFF), no effect, status bits unchanged
======  ====================================================================

A read reply carries the data read, and zero with status 1 or 5. A write
reply carries the written data whatever its status, as for every register.

=====================  ==================  ======================================
Access                 Idle                Busy
=====================  ==================  ======================================
read 0x0200..0x0202    0, the value        5, zero data
write 0x0200, 0x0201   0, written          5, no effect
write 0x0202, code 0   0, bits cleared     0, operation stopped, aborted set
write 0x0202, 1 or 5   0, started          5, no effect
write 0x0202, 2 to 4   0 started, or 4     5, no effect
write 0x0202, other    6                   5, no effect
read 0x0203            0                   0
write 0x0203           3                   3
any 0x0204..0x020F     1                   1
=====================  ==================  ======================================

Refused operations
^^^^^^^^^^^^^^^^^^

A program or an erase whose word address has bit 23 set is refused. This
covers the golden image, the jump record and every other byte from 0x800000
up. A 4 KB sector or a 64 KB block lies wholly on one side of 0x800000, and a
program never leaves its word, so no operation below 0x800000 can touch the
protected region. A refused command answers with status 4, sets status bit
1, leaves address and data as they were and sends nothing to the flash:
``flash_cs_n`` stays high. Reads of the protected region are allowed, so the
golden image and the jump record can be read back. The master has no
instruction that writes the flash's own status register, so it can neither
lift nor set the flash's block protection.

SPI transfers
^^^^^^^^^^^^^

SCK is the core clock divided by four: 18.036 MHz, a bit every 55.4 ns. A
bit takes four core cycles, numbered 0 to 3 from the edge at which MOSI takes
it. SCK is low in cycles 0 and 1 and high in cycles 2 and 3, so the flash
samples MOSI on the rising SCK edge in the middle of the bit and changes MISO
after the falling edge at its end. The master samples MISO at the core edge
one cycle after the rising SCK edge, that is at the edge that ends cycle 2.
Bits go most significant first.

* ``flash_cs_n`` falls at the same core edge at which MOSI takes the first
  bit, two core cycles before the first rising SCK edge.
* ``flash_cs_n`` rises at the core edge at which SCK falls after the last bit,
  and stays high for four core cycles (55.4 ns) before the next instruction.
* SCK and MOSI are low while ``flash_cs_n`` is high. MOSI is not defined while
  the flash sends (after the opcode of RDSR and RDID, after the address of
  READ), and a flash model must ignore it there.
* ``flash_wp_n`` and ``flash_hold_n`` are held high.

==========  ======  =====  ========================================  ==============
Name        Opcode  Bits   After the opcode                          Length
==========  ======  =====  ========================================  ==============
RDSR        0x05    16     status register in, bit 0 WIP, bit 1 WEL  68 core cycles
WREN        0x06    8      nothing                                   36
READ        0x03    64     24 address bits out, 32 data bits in      260
PP          0x02    64     24 address bits out, 32 data bits out     260
SE          0x20    32     24 address bits out                       132
BE          0xD8    32     24 address bits out                       132
RDID        0x9F    40     32 bits in                                164
==========  ======  =====  ========================================  ==============

The length includes the four cycles with ``flash_cs_n`` high after the
instruction. The address sent is the word address with bits 1:0 zero. Data
bytes go and come in address order, byte 0 (data bits 7:0) first.

Each command is one sequence of instructions. ``flash_cs_n`` falls for the
first instruction one core cycle after the clock edge that accepts the
command (the edge that ends the cycle in which ``done`` is high).

===================  ========================================================
Command              Instructions
===================  ========================================================
read                 RDSR until WIP is 0, READ
read identification  RDSR until WIP is 0, RDID
program              RDSR until WIP is 0, WREN, RDSR, PP, RDSR until WIP is 0
erase sector         RDSR until WIP is 0, WREN, RDSR, SE, RDSR until WIP is 0
erase block          RDSR until WIP is 0, WREN, RDSR, BE, RDSR until WIP is 0
===================  ========================================================

"RDSR until WIP is 0" repeats RDSR back to back until the status read has
bit 0 clear, with no limit. The leading poll makes every command wait for a
program or erase that the flash may still run after a reset or an abort. The
RDSR after WREN must show WEL (bit 1) set, or the operation ends there with
status bit 2 set. Busy falls at the edge that ends the last instruction's
four cycles with ``flash_cs_n`` high. With an idle flash, busy lasts 328
core cycles (4.5 us) from the accepting edge for a read, and 432 cycles plus
one or more status polls of 68 cycles (0.94 us) for a program, depending on
the flash's own program time.

Reset and abort in a transfer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset (``rst_core``) or an abort stops the master at the core edge at
which it is taken: from that edge ``flash_cs_n`` is high and SCK and MOSI
are low, whatever instruction and bit were in flight. The register file
offers no flash command while the core is in reset, and the first command
after the reset is served normally. A reset also clears address, data,
command and status.

What the flash does with a cut instruction is the flash's own rule, which we
assume as it is in common SPI NOR datasheets: an instruction is executed only
if ``flash_cs_n`` rises after a whole number of bytes. A cut program may
therefore have programmed the data bytes it had sent whole, a cut erase has
either erased its whole sector or block or nothing, and a program or erase
that was already sent goes on inside the flash. The next command's leading
poll waits for it. A testbench checks after a cut that each byte of the cut
program or erase holds either its old value or the value it would have with
the operation complete, that no other byte has changed, and that the
protected region is unchanged.

Multi-boot and fall-back
^^^^^^^^^^^^^^^^^^^^^^^^

We use the ECP5's dual boot as the vendor describes it (Lattice Semiconductor,
technical note TN1216, "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
Boot and Multiple Boot Feature", Introduction): the device loads a second,
known-good golden pattern when the first pattern is corrupted, and the
golden pattern is kept in flash sectors that are not rewritten. In master SPI
mode the configuration logic reads the flash from address 0, so the image at
0 is the one loaded at every start. That is the operating image, and the
golden image is reached through the jump record at the top of the flash:

1. At power-up, on PROGRAMN or on a JTAG REFRESH the device reads the
   operating image from address 0.
2. If that load fails, the configuration logic reads the jump record in the
   last 256 bytes of the flash (0xFFFF00) and loads the golden image from
   the address it names, 0x800000.
3. Both images are packed with multi-boot enabled and a next boot address of
   0 (``ecppack --bootaddr 0x000000``), so a PROGRAMN pulse or a REFRESH
   while the golden image runs tries the operating image again.

The jump record, its place 256 bytes below the end of the flash and the
256-byte 0xFF lead of each slot are those written by the Trellis tool
``ecpmulti`` with its golden-image options, which follow the vendor's
deployment tool. The record holds 16 dummy bytes (0xFF), the preamble 0xFF
0xFF 0xBD 0xB3, four dummy bytes, control register 0 written with zero
(0x22 and seven zero bytes), the jump command 0x7E with three zero bytes,
the read opcode 0x03 and the 24-bit golden address, and 18 dummy bytes, then
0xFF up to 256 bytes.

The ECP5 has no fabric primitive that starts a reconfiguration from a chosen
address (nothing like a warm-boot command), so a golden image at address 0
could reach the operating image only through an external PROGRAMN pulse. We
therefore keep the vendor's order: operating image at 0, golden image above
it, jump record at the top.

An interrupted update leaves a partly erased or partly written operating
image, which fails to load at the next start, and the device falls back to
the golden image. The host rewrites the operating image as follows:

1. Erase the blocks 0x000000 to the end of the new slot with command 0x04.
2. Write address 0, then for every word write data and command 0x02, and poll
   status until busy is clear. The address advances by itself.
3. Write address 0 and read the slot back with command 0x01.
4. Reload with PROGRAMN or a JTAG REFRESH.

Flash image
^^^^^^^^^^^

``make flash-image`` packs the configuration of a routed seed
(``build/pnr/seed1/fla_top.config`` by default) twice with ``ecppack --compress
--bootaddr 0x000000`` and ``scripts/flash_image.py`` combines the two
bitstreams into ``build/flash/fla_flash.bin`` (16 MB, the whole flash for a
programmer) and ``build/flash/operating.bin`` (the operating slot alone, for
an update through the registers). The golden image comes from the same seed
unless ``GOLDEN_SEED`` names another, so that a released image can be kept as
the golden one. Before packing, each of the two seeds must pass every
post-route check of ``scripts/signoff_seed.sh`` (every clock met, copies in
their regions, crossings inside their bounds, hold met), because the golden
image can never be rewritten in the field. The target fails, and packs
nothing, if a seed is missing or fails a check, an image does not fit its
slot or a bitstream lacks its preamble. ``scripts/test_flash_gate.sh`` runs the
target in CI on seed folders built from the checks' hand-made inputs: a seed
that passes is packed, and a missed clock in either image, a missing golden
seed and a crossing fault are each refused.
``--spimode`` is left at its default, a plain read (0x03), to match the jump
record.

Assumed and not checked
^^^^^^^^^^^^^^^^^^^^^^^

No board is at hand, so none of the following has been seen on hardware:

* The flash is a 128 Mbit SPI NOR part with the common instruction set above
  (a W25Q128JV-class device), 3-byte addresses, and the cut-instruction rule
  given under Reset and abort.
* The dual boot sequence, the jump record format and its address, and that
  the operating image at 0 with multi-boot enabled falls back through the
  jump record. We have the vendor's note only as far as its introduction,
  and the rest from the Trellis tools.
* That the configuration logic releases MCLK to ``USRMCLK`` after wake-up,
  and that the bank 8 pins are user I/O after configuration.
* The SPI timing figures in the top level's interface budget.
* That setting the flash's block protection over the upper half at the
  factory is possible on the chosen part. The design does not rely on it.

Triplicated state
^^^^^^^^^^^^^^^^^

=========================  ====  ==========================================
State                      Bits  Content
=========================  ====  ==========================================
step                       3     idle, wait, enable, check, main, finish
command                    3     last command code
bit count                  7     bit of the instruction, or the gap
phase                      2     core cycle of the bit
address                    22    word address
status bits                3     refused, write enable failed, aborted
flash status               2     WEL and WIP as last shifted in
pins                       3     select, SCK, MOSI
MISO sample                1     the MISO pin, every cycle
=========================  ====  ==========================================

The 46 bits of each copy are loaded from one next state and voted at their
readers. The pin bits are voted right at the output, where no register
follows. The 32-bit data word is single: an upset there is a data error,
which the host's read-back finds.

Unit testbench
^^^^^^^^^^^^^^

``tb_flash_master`` (in ``make unit-out``) drives the unit's held-command
port directly and puts a flash model of its own on the pins: mode 0, the
instructions above, the cut-instruction rule, 3 us program and 20 us erase
times, and checks of the select timing (SCK low at both select edges, at
least 5 ns from select to the first rising edge, at least 50 ns deselected).

=====================  ========================================================  ============
Testbench              Checks                                                    Result
=====================  ========================================================  ============
tb_flash_master        identification, register read-back, statuses 1, 3, 5      pass
                       and 6, select one cycle after the accepting edge, read
                       busy for 328 cycles and program for 432 plus polls,
                       16 words programmed and read back with the advancing
                       address, sector and block erase, refused program and
                       erases of 0x800000 and 0xFFFF00 with no select at all,
                       golden image readable, write enable failure, abort in
                       an erase and a read that waits for the flash, 40 core
                       resets at random points of programs and erases (each
                       cut byte old or new, pins idle at the reset edge),
                       protected region never written
tb_flash_master        the same with one state bit of one copy flipped in        pass, about
+upsets                about one cycle in fifty; every output equal in every     1,000 upsets
                       cycle to a second master on the same inputs
=====================  ========================================================  ============

The upset comparison was seen to fail when the same bit is flipped in two
copies at once. Planted faults in ``make -C tb/unit/out planted``:

====================  =================================================  ===============
Fault                 Change                                             Caught by
====================  =================================================  ===============
golden_not_refused    refusal test removed                               tb_flash_master
no_leading_poll       read starts without the leading status poll        tb_flash_master
miso_one_bit_early    MISO sample forced low while SCK is high           tb_flash_master
====================  =================================================  ===============

The acceptance cases at top level (write, read back, compare, reset in a
transfer, golden write refused) were written from this section alone. They
run against a flash model in the top-level bench, and ``flash_access``,
``flash_golden_refused`` and ``flash_reset`` are in the CI smoke set
(``tb/top/README.rst``, Flash).

``flash_master`` alone, out of context (``make ooc OOC_UNITS=flash_master``,
on eb885d3 with this unit added): 334 LUT4 and 29 CCU2C (392 LUT
equivalents), 170 flip-flops (46 in each copy and the 32-bit data word),
115.3 MHz against the 96.2 MHz unit target. The netlist check of the full
synthesis (``make tmr-check``) finds the group ``core.flash`` with 138
flip-flops, all voted.
