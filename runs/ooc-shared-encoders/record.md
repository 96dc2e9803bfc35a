# Transmitter with shared encoders, out of context

`make ooc OOC_UNITS="transmitter return_receiver"` with the flow's mapping
(`flow/map_area.ys`), on 06ee7f9 and on 06ee7f9 with the shared encoders and
the registered command end. Cells are LUT4 + 2 x CCU2C from `stat.txt`, and
the frequencies are nextpnr's after routing.

| Unit | Figure | 06ee7f9 | With the change |
|---|---|---|---|
| transmitter | LUT4 / CCU2C | 1745 / 14 | 1189 / 14 |
| | cells | 1773 | 1217 |
| | TRELLIS_FF | 1409 | 976 |
| | TRELLIS_COMB | 1793 | 1237 |
| | seed 1 | 133.23 MHz FAIL | 151.52 MHz PASS |
| | seeds 2, 3, 4 | not run | 148.37, 145.03, 143.37 MHz PASS |
| return_receiver | LUT4 / CCU2C | 400 / 12 | 402 / 12 |
| | cells | 424 | 426 |
| | TRELLIS_FF | 438 | 441 |
| | TRELLIS_COMB | 442 | 444 |
| | seed 1 | 133.19 MHz FAIL | 151.13 MHz PASS |
| | seeds 2, 3, 4 | not run | 148.77, 143.35, 144.63 MHz PASS |

Together the two units lose 554 cells and 430 flip-flops. In the whole
design (`make synth pack-check`) TRELLIS_COMB goes from 77,679 to 77,172 and
TRELLIS_FF from 50,725 to 50,295, against the figures of 99b59a4, whose RTL
06ee7f9 carries.

    Info:           TRELLIS_FF:   50295/  83640    60%
    Info:         TRELLIS_COMB:   77172/  83640    92%

## Cause and fix

The transmitter coded each of its sixteen pairs with its own staged encoder
behind a 128-bit link word register. Eight encoders now take one 64-bit half
word per cycle, and each pair holds its two characters until the gearbox has
sent them. The return receiver missed on the path from the parser through
the CRC compare into the toggle and the drop count:

    Info: 2.12 ns logic, 5.38 ns routing
    ERROR: Max frequency for clock 'clk': 133.19 MHz (FAIL at 133.60 MHz)

The end of a command is now registered before the handover.

Three versions of the transmitter failed on the way:

- The SECDED syndrome and parity after the FIFO select in one cycle, as
  before: 128.50 MHz on seed 1, limited by the 72-bit parity tree behind the
  voted select. Four partial sums, one per 18-bit quarter, fixed it.
- One partial sum per 36-bit half: 128.67, 123.09, 121.49 and 122.80 MHz on
  seeds 1 to 4.
- The encoder flattened into the transmitter: Yosys turned its 5B/6B truth
  tables into ROMs and merged the half word register into them as a
  registered read, and seed 1 reached 130.48 MHz. The encoder is now kept as
  its own hierarchy level.

## Checks

The new transmitter was compared with the one of 06ee7f9 by a bench outside
the repository, cycle by cycle on every output (pairs, clock pattern, read
strobes and SECDED flags), for three runs of one million output cycles with
random FIFO words, ready flags, XOFF and resets. No output differed. The same bench
failed on 192,476 cycles with the high half's selects taken from the wrong
buffer.

`make unit-out` (15 runs), `make -C tb/unit/out planted` (15 faults caught),
`make lint`, `make tmr-check` (transmitter 174 and return receiver 213
protected flip-flops per copy group), `make fourstate` and
`make -C tb/top smoke` (24 passed, 0 failed) passed on the final RTL. The
baseline was run on seed 1 only, so the spread between seeds before the
change is not known. The full design was packed but not placed or routed,
and the gate-level smoke run was not made.
