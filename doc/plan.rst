Ollerton-ECA plan
=================

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
cable node companion chip. The node's polyphase channelizer splits the
full-duplex band into 32 subbands, and the FPGA beside the chip cancels the
echo in each subband with an eight-tap complex filter. The engine turns
captured subband samples into those taps. For each subband it accumulates
the 8x8 Hermitian autocorrelation R and the cross-correlation vector p over
a window of regressor beats, solves R c = p by Cholesky factorization, and
writes the updated taps into a two-page coefficient store that the FPGA
reads.

The block is one flat level, ``ollerton_eca``, in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, signed off at ss_100C_1v60.
The port-level behaviour is in the interface specification
(``doc/interface.rst``). This document covers the structure, the sizes and
margins and how they were derived, and the physical plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Source
   * - ``clk``
     - 81.92 MHz (8 x 10.24 MHz)
     - 12.207 ns
     - 0.37 ns, 50 ps
     - west edge, middle
   * - ``ctl_clk``
     - 50 MHz
     - 20 ns
     - 0.6 ns, 50 ps
     - north edge, west end

The clocks are asynchronous. Nothing is generated from either. In scan
shift both run at 20 MHz (50 ns). Every path between them goes through a
synchronizer or a qualified word, and is bounded by ``set_max_delay`` of
12 ns in the constraints.

A reset is bounded from its pin by ``set_max_delay`` of 12 ns as well,
which in functional mode covers the reset synchronizers, the only flops
that a reset pin reaches. In scan shift ``test_mode`` bypasses the
synchronizers, so a reset pin would reach every flop, and the shift mode
holds both reset pins high by case analysis, as the tester does for the
whole shift.

Port budgets
~~~~~~~~~~~~

The link block launches late and captures early, so 7.93 ns (65% of the
period) is spent outside on each side. Inside, 12.207 - 7.93 = 4.28 ns is
left, and 3.91 ns after the setup uncertainty. That covers an input
buffer, a short wire and a flop's setup, or a clock-to-output and an output
buffer, so every ``lnk_`` input lands in a flop at its pin and every output
leaves from one. The 221-bit regressor bus therefore ends in flops along
the west edge. The controller port has 20 - 9.0 = 11 ns inside and needs
no special care beyond the same rule.

Port budgets count from the mean clock arrival at the port registers. The
clock tree keeps every west-edge port register within 3% of the period
(366 ps) of that mean.

Resets
~~~~~~

``rst_n`` resets the core domain and ``ctl_rst_n`` the controller domain.
Each is asserted asynchronously and released through ``eca_reset_sync``
(two flops) in its own domain. Each half of both crossings is reset
asynchronously by its own domain's reset alone. The other domain's reset
reaches it as a flag (``core_up_ctl``, ``ctl_up_core``): that reset passed
through an ``eca_reset_sync`` and then an ``eca_sync`` of the receiving
clock, so it changes only at that clock's edges, within three of them of
the assertion and four of the release. While the flag is low the half is
cleared at its own edges, so no register of one domain is cleared between
the other domain's edges, and a reset of one domain alone never leaves a
toggle handshake half done. The held command and status words have no
reset. Each loads only at the start of a hand-over, with both domains out
of reset, and carries the value that its toggle takes at the load, so the
receiving half takes a toggle change made by a reset as no new word. The
controller port takes the core reset through ``core_up_ctl`` and, for the
flop of ``ctl_rx_ready``, through ``core_run_ctl`` (``rst_n`` through an
``eca_sync`` of ``ctl_clk``), so ``ctl_rx_ready`` changes only at
``ctl_clk`` edges.

The minimum low time of each reset is 80 ns, which is 4 ``ctl_clk``
cycles and 7 ``clk`` cycles. Its own domain is cleared at once; the other
domain's half of the crossings is cleared once the flag has fallen, which
takes at most three cycles of the slower clock (60 ns), so the reset must
last that long. The rest is margin for the asynchronous phase. No
pipeline needs clock cycles inside a reset to clear, because every pipeline
stage that matters is qualified by a valid bit with an asynchronous reset.
The memories are not cleared: per-subband valid bits and page valid bits
make their old contents unreadable.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - ingest
     - ``eca_ingest``
     - port flops, holding register, window gating, regressor broadcast
   * - lane (x ``LANES``)
     - ``eca_lane``
     - operand select, complex multiply, saturating adders, read-modify-write
       pipeline, the solver's port multiplexers and read normalizer, two
       accumulator macros
   * - solver
     - ``eca_solver``, ``eca_cmac``, ``eca_rsqrt``, ``eca_norm``,
       ``eca_solve_seq``
     - one complex MAC, one reciprocal square root, a pivot row and
       y registers for two subbands, working in place in the lane macros
   * - coefficient store
     - ``eca_coef_store``
     - page register, solver port, readout pipeline, one macro
   * - core control
     - ``eca_core_ctrl``
     - window, start, close, solve launch, page swap, status
   * - controller port
     - ``eca_ctl_port``, ``eca_ctl_cdc``
     - packet parser, response builder, command and status crossings
   * - wrappers
     - ``eca_sram_512x32``, ``eca_clock_gate``, ``eca_sync``,
       ``eca_reset_sync``
     - macro, clock gate, synchronizer and reset synchronizer

Accumulation
~~~~~~~~~~~~

A beat gives 36 products conj(x_i) x_j (i <= j) and 8 products
conj(x_i) e, 44 terms in all. Each of the four lanes owns 11 terms and
computes one term a cycle, so a beat takes 11 cycles and the engine
sustains one beat every 11 cycles. With three lanes each would own 15
terms (44 / 3 rounded up), one beat every 15 cycles, which misses the
requirement, so ``LANES`` is 4.

.. list-table:: Term to lane map
   :header-rows: 1

   * - Lane
     - Local terms 0 to 10
   * - 0
     - R00 R01 R02 R03 R04 R05 R06 R07 R11 R12 R13
   * - 1
     - R14 R15 R16 R17 R22 R23 R24 R25 R26 R27 R33
   * - 2
     - R34 R35 R36 R37 R44 R45 R46 R47 R55 R56 R57
   * - 3
     - R66 R67 R77 p0 p1 p2 p3 p4 p5 p6 p7

The global term index is t = 11 x lane + local term, with R terms in
row-major order of the upper triangle and p_i at t = 36 + i. Each lane has
one macro for the I parts and one for the Q parts, at address
``{subband, local term}``. A lane uses 32 x 11 = 352 of the 512 words.

Each product part is at most 2^23 in magnitude (two 12-bit products of
-2048), and the accumulators are 32-bit, so the 256th full-scale beat of
one subband is the first that can saturate a diagonal term. That is the
full-scale window limit of the interface specification.

Read-modify-write latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane reads a term on macro port 1 and writes the new sum on port 0. The
next beat of the same subband reads the same address 11 cycles later. The
macro samples a write at a rising edge and a read sampled at the next edge
or later sees it, so the read-to-write latency must be at most 10 cycles.
The lane's latency is given in the package as ``RMW_LATENCY`` and an
assertion in the lane checks that no read meets a pending write to its
address.

Solver
~~~~~~

For each subband the solver normalizes R with one block exponent so that
its largest diagonal entry lies in [0.25, 0.5), adds the loading to the
diagonal, and factors R = U^H U with p carried as a ninth column, so that
the ninth column of the factor is the forward-substitution result y. Back
substitution U c = y gives the correction, and the new taps are
sat(w_visible + c). Each pivot needs a reciprocal square root, which feeds
every later pivot, so one subband alone leaves the MAC mostly idle. The
solver therefore interleaves two subbands on its one complex MAC.

The factorization runs in place in the accumulator macros. From launch
to its last access the solver owns both ports of every lane macro, and
nothing else uses them: the lanes are drained before launch, and a start
received while the engine is busy is held until the solve ends. The next
window's first update of each term is a write, so what the solver leaves
in the macros is never accumulated into.

In-place storage
^^^^^^^^^^^^^^^^

Row k of U (k < j < 8) is written over the term (k, j) of R, at the same
lane and address ``{subband, local term}``. Its I part goes to the lane's
I macro and its Q part to the Q macro. The diagonal and p terms are read
and never written. Each subband is solved from its own words, so the two
subbands in flight never share an address.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:18
     - Bits 17:0
   * - raw term (after accumulation)
     - upper bits of the 32-bit two's complement sum
     - lower bits of the sum
   * - U entry (working format)
     - copies of bit 17
     - 18-bit part, 17 fraction bits

The solver holds in registers only what is in flight for each of its two
subbands: nine complex entries of the pivot row and column (the column of
U above the pivot, the diagonal term, the row terms being reduced and p),
eight y values with their exponents, eight reciprocal square roots, and
the pipelines. A raw term is read exactly once, normalized on the way in,
and every value written back is in the working format.

Shared bus
^^^^^^^^^^

The solver reaches the lanes over one bus. Each end has a register: the
solver's output register drives the lanes' input registers, and each
lane's output register drives the merged return into the solver's input
register. An unselected lane returns zeros, so the return is the OR of the
lanes. The OR is split where the lanes sit: ``eca_return_merge`` merges
lanes 0 to 2 between macro rows 1 and 2, and lane 3's return joins the
merged bus beside the solver in band B, so one 42-bit bus crosses row 2.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Use
   * - ``bus_read_valid``
     - 1
     - solver to lanes
     - port 1 read
   * - ``bus_read_lane``
     - 2
     - solver to lanes
     - lane of the read
   * - ``bus_read_address``
     - 9
     - solver to lanes
     - ``{subband, local term}``
   * - ``bus_read_shift``
     - 6
     - solver to lanes
     - block exponent S of the normalizer
   * - ``bus_write_valid``
     - 1
     - solver to lanes
     - port 0 write
   * - ``bus_write_lane``
     - 2
     - solver to lanes
     - lane of the write
   * - ``bus_write_address``
     - 9
     - solver to lanes
     - ``{subband, local term}``
   * - ``bus_write_data``
     - 36
     - solver to lanes
     - I and Q parts in the working format, I in bits 35:18
   * - ``bus_return``
     - 42
     - lanes to solver
     - leading-bit position (bits 41:36), I and Q parts (bits 35:0)

At most one read and one write use the bus in a cycle. A read and a write
of the same lane may share a cycle, because they use different ports, but
never an address.

Read normalizer
^^^^^^^^^^^^^^^

The lane turns each 32-bit part t into the 18-bit value
round(t x 2^(17 - S)), rounding half up and wrapping to 18 bits, where S
is the block exponent that the read carries: the one of R for the R terms
and the one of p for the p terms. A working-format word is read with
S = 17, which returns it unchanged. The return also carries the bit
length (0 to 32) of |I| OR |Q|, taking ones' complement magnitudes. A
subband's exponent pass reads its eight diagonal terms and eight p terms,
and S of R is one more than the largest bit length of the diagonals, S of
p one more than that of the p terms. A subband whose diagonals are all
zero is singular. The solver adds the loading to each diagonal term as it
arrives.

Latencies
^^^^^^^^^

The solver decides a step in cycle D. The table gives the edges that
follow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read
     - MAC and write
   * - D+1
     - solver output register
     - step enters the operand delay line
   * - D+2
     - lane input register (port 1 address)
     -
   * - D+3
     - macro samples the address, data after the falling edge
     -
   * - D+4
     - lane capture register
     -
   * - D+5
     - normalizer shift register
     -
   * - D+6
     - normalizer rounding, lane output register
     -
   * - D+7
     - solver input register
     - exponent alignment registered, operands fetched from the registers
       and the return
   * - D+8 to D+11
     -
     - MAC operand, partial products, accumulation and carry resolution, sum register
   * - D+12 and D+13
     -
     - normalizer stages, result register
   * - D+14 and D+15
     -
     - lane input register, macro samples the write on port 0

A step that uses a result can therefore be decided 6 cycles after its
producer. A write sampled at edge E is seen by a read sampled at E+1 or
later, so a read of an entry is decided at least 13 cycles after the scale
that produces it. The sequencer tracks every such read-after-write through
the macro: it marks an entry written when its write leaves the solver and
holds a read of it until then. The reciprocal square root starts at least
two cycles after its pivot's result and takes 16 cycles, and a step that
uses the root may be decided while the last 7 of them run.

Schedule
^^^^^^^^

Each subband is a fixed program of 195 steps with 186 MAC operations and
149 macro reads, besides the 16 reads of its exponent pass. Row k of the
factor is reduced left-looking: the pivot first, then each row term, each
as one accumulation, and y_k. The scale of the row above frees each
register just before the read of the next row's term refills it, and the
column reads of the next pivot ride on the forward-substitution
operations. The scale of the entry that the next pivot needs last is
forwarded into the column register, so the chain from one pivot to the
next is the reciprocal square root, that scale and the pivot's last
operation, about 30 cycles. Back substitution follows, column by column.

The MAC takes one operation a cycle, both accumulating back to back into
one sum and subtracting a product from a value read from a macro. Two
subbands are in flight. Each cycle the sequencer issues the next step of
the subband that started first, and the next step of the other if it uses
neither the bus nor the MAC that the first takes. The exponent pass of the
next subband uses cycles that leave the bus free. A subband's first y
waits until the coefficient writer has read the taps of the subband
before it in the same registers. None of these waits depends on data, so
the schedule depends only on which subbands are solved.

The issue decision starts from registers only. Each slot holds its next
step already decoded, with the term and lane of its read, and decodes the
step after it while this one waits, so an issued step loads the following
one in the same cycle. Each result register has a shift register of 5
ones that empties one place a cycle, and its lowest bit holds a reader
back. The path from these registers to the bus address is therefore the
readiness terms, the arbitration of the two slots and one multiplexer.

``model/eca_schedule.py`` runs this schedule cycle by cycle with the
latencies above, and the solver's unit testbench checks the RTL's last
coefficient write against it to the cycle.

.. list-table::
   :header-rows: 1

   * - Subbands solved
     - MAC operations
     - Last write after launch
     - After window close
   * - all 32
     - 5,952
     - 6,807
     - 6,842
   * - 29 (three empty)
     - 5,394
     - 6,183
     - 6,218
   * - 8
     - 1,488
     - 1,815
     - 1,850
   * - none (copies only)
     - 0
     - 514
     - 549

The drain before launch is counted as 35 cycles. The requirement is
8,000 cycles from the window's close to the last coefficient write.

Checks
^^^^^^

Three assertions guard the in-place solve in simulation. Each lane checks
that it never accumulates while the solver owns its ports, and that no
read on port 1 meets a write on port 0 to the same address of its macros
in one cycle. The sequencer checks that every read of an entry written in
place leaves after that entry's write. It also checks that the step that
it holds for each running slot is the decode of that slot's program
position. The solver checks that no result goes to the p entry of the
pivot row, which only reads fill, and that port a of the operand fetch
never reads the p entry and port init never reads the last y or its
exponent, because those ports leave them out. The solver's unit testbench
(``tests/unit/run_solver.sh``) models the lanes from the latency table,
compares every tap with the model and the last write with the schedule
model to the cycle, and fails unless the cases meet both hazards of the
in-place solve: a port-1 read and a port-0 write of one lane in one
cycle, and an entry read in the cycle after its write was sampled.

Solver formats
~~~~~~~~~~~~~~

The reference model (``model/eca_model.py``) defines every format, and the
RTL matches it bit for bit. Rounding is half up unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - R after normalization, and U
     - 18-bit, 17 fraction bits, saturating symmetrically at
       +/-(2^17 - 1) so that a part can always be negated. The block
       exponent puts the largest diagonal entry in [0.25, 0.5).
   * - p
     - the same format with its own exponent, taken from its largest part
   * - loading
     - code x 2^5 LSB added to each normalized diagonal entry
       (code x 2^-12)
   * - MAC sum
     - 40-bit, 34 fraction bits, exact within an accumulation
   * - pivot
     - singular at or below 2^-15; otherwise shifted by an even amount to
       an 18-bit value in [0.25, 1)
   * - reciprocal square root
     - 17-bit mantissa M in [0.5, 1), the largest with a M^2 <= 2^50
       for the shifted pivot a, and an exponent of 1 to 8; 16 bit-serial
       steps
   * - y and the correction c
     - 18-bit mantissa in [0.25, 1) with a 10-bit signed exponent relative
       to p's, which covers the 2^14 growth that the smallest loading
       allows (14 guard bits)
   * - exponent alignment
     - the smaller operand is shifted right, rounding down, by at most 17
   * - tap correction
     - c scaled to the tap format, clamped to 18 bits, then
       w = sat16(w_visible + c)

Accuracy against a double-precision solve (``model/test_model.py``): the
error of each tap part is at most 2 + 2^-14 k max|c| LSB, where k is the
2-norm condition number (largest over smallest eigenvalue) of the
normalized, loaded R, and max|c| is the largest part of the subband's
correction, in LSB. On the listed cases an
identity matrix gives 0.6 LSB and correlated taps with k of about 7 give
1.6 LSB. A closed loop of three windows with a fixed complex echo lands
within 2.1e-3 of the echo after the first window and 6e-4 after the second
and third, and diverges when the FPGA conjugates the taps (the model's
negative control).

Coefficient store
~~~~~~~~~~~~~~~~~

Page 0 is at addresses 0 to 255 and page 1 at 256 to 511, each
``{subband, tap}``. The solver reads the visible page and writes the back
page through port 0, and the readout reads the visible page through
port 1. The page cannot flip while the engine is busy, so the two never
meet on an address. Readout takes four cycles: the port flop samples the
request at E0, an address stage that also decides the page loads at E1,
the macro samples at E2, the capture flop at E3 and the output flop at E4.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
     - Plan
   * - regressor interval
     - 11 cycles
     - 11 (four lanes)
   * - solve, window close to last write
     - 8,000 cycles
     - 6,842 (schedule model), in place in the lane macros
   * - readout latency
     - 5 cycles
     - 4
   * - reciprocal square root
     - (solve budget)
     - at most 20 cycles
   * - link port path inside
     - 4.28 ns
     - one buffer and a flop at the pin
   * - cells
     - about 37,000
     - counted at the first synthesis
   * - static IR drop
     - 3% per rail
     - grid sized for about 1.5% (1.32% on route 04's placement)
   * - hold buffers
     - under 8% of cell area
     - measured at each stage
   * - cells that the later kit update bans
     - ECO changes at most 5% of instances
     - none, by the don't-use list

Room for the ECO
~~~~~~~~~~~~~~~~

The later kit update bans the a2111o, a2111oi, o2111a and o2111ai
families, every dlygate4sd and dlymetal6s delay cell, and clkbuf_1. They
are on the don't-use list of synthesis, the clock tree and every repair
from the first run, so the base design holds none and the ECO's 5% of
instances is left for the 12% rise of met1 to met3 capacitance. Each stage
also times the design with that rise applied.

Floorplan
---------

The outline is a 3:2 rectangle sized so that the synthesized standard
cells fill 46% of the core less the macros (nine macros of 683.1 x
416.54 um, 2,560,846 um2):

    core area = cell area / 0.46 + 2,560,846 um2

``flow/outline.py`` takes the cell area from the flow's synthesis report,
snaps the core to the site and row grid at the utilization nearest 46%,
places the macro grid and sizes its channels (below), and writes the die,
the core and the macro positions to ``flow/outline.mk``, which
``flow/config.mk`` includes. It stops if the die exceeds the locked cap of
3,750,222 um2, the die of the second freeze. You rerun it with ``make
flow-outline`` on the netlist of each RTL freeze and commit the include
with that freeze. ``flow/check_targets.py`` and ``flow/check_layout.tcl``
hold the database to the include, the utilization to 46% within half a
point and the core to 3:2 within 0.5%.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells at synthesis (um2)
     - Core (um)
     - Utilization
     - Die (um2)
   * - first freeze (66123be), withdrawn
     - 658,306
     - 2,447.20 x 1,632.00
     - 45.94%
     - 4,038,594
   * - d19cfbf, the include as committed
     - 621,245
     - 2,423.28 x 1,615.68
     - 45.87%
     - 3,959,568
   * - solver in place, estimate (9,000 solver cells)
     - 339,684
     - 2,223.64 x 1,482.40
     - 46.19%
     - 3,337,003
   * - in-place solver, 73f09e7 (place 09), include of 861698c
     - 584,959
     - 2,398.90 x 1,599.36
     - 45.85%
     - 3,880,578
   * - smaller solver, 4f8b108 (place 12), include of 7582908
     - 523,216
     - 2,354.28 x 1,569.44
     - 46.14%
     - 3,737,963
   * - second freeze, 9b0dde7 (place 16 and after)
     - 525,126
     - 2,357.96 x 1,572.16
     - 45.81%
     - 3,750,222
   * - third freeze, 46c7ee1 (attempt 05 and after)
     - 526,402
     - 2,357.96 x 1,572.16
     - 45.92%
     - 3,750,222

The macros stand in a 3 by 3 grid. The top row is mirrored about the x
axis (MX) so that rows 1 and 2 turn their read faces to channel H1, where
lanes 0 to 2 capture their SRAM data. The bottom row faces band B, which
holds lane 3 and the solver. The coefficient store is mirrored about the
y axis (MY) and sits at the south-west corner, so its read address faces
the link strip. ``flow/macro_place.tcl`` finds the macros by master and
hierarchy, reads each pin's face from the LEF, derives the orientation and
puts them at the positions of the include.

Every macro face carries pins, so no macro can stand flush with the core
edge. The north and south channels take the write wraps of rows 1 and 3
and are at least 16.7 um, so that their rows keep their taps. The east
strip takes the read address of column 3. Below 23.2 um it holds no rows
and only routes. Each macro top edge lies 0 to 1.6 um
above a multiple of the 6.9 um global-route tile, because edges 2.5 and
3.6 um above it overflowed. Halos of 4.6 x 2.72 um keep cells off the
macro edges.

Channel plan
~~~~~~~~~~~~

Each channel's units, density and crossing traffic are derived by
``flow/outline.py`` for every arrangement that it holds as data (macro
slots, channels, the pools of channels that each unit fills and the
signals that cross each channel). It searches the channel widths of an
arrangement on a grid and keeps the split closest to both limits. The 3
by 3 grid is kept at the widths of the second freeze:

- Density is the units' area after scan over the row area of the
  channel, with halos and rows shorter than 14 um left out. The scan
  area replaces every flop by its scan twin. Each channel must stay at or
  below 65% (R15). The placer spreads a band's units over the band and
  the vertical channels beside it, so those share one density.
- Each macro's write stage (47 scan flops) sits at its write face: lanes
  0 to 2 in N (I) and band B (Q), lane 3 and the coefficient store in S.
- Crossing signals are the write wraps (47 a macro), the solver's shared
  lane bus (80, its reads crossing row 2 in V1 and its writes in V2),
  the 22 controller pins from their port flops at the north end of the
  west strip to the controller logic beside band B, 28 idle and
  saturation signals from the lanes to core control, and the regressor
  broadcast (29).
- Free tracks are met2 and met4 across a vertical channel, met1 and met3
  along a horizontal one, less the global-route adjustments, which the
  script reads from ``flow/grt_layers.tcl``, and the share of each layer
  that the sized grid takes (``runs/grid_01.rst``), set in one place in
  the script. Both can be given on its command line. Crossing signals may take at most 70% of the free
  tracks, to leave the rest to the nets of the cells placed there (R14).

With the solver at its estimate, the best 3 by 3 split is:

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Placeable (um2)
     - Units
     - Density after scan
     - Crossing signals / free tracks
   * - W
     - 58.9 x 1482.4
     - 80,465
     - ingest, controller port, coefficient store, top and resets
     - 63.8%
     - W.1: 69 / 118, W.2: 126 / 118, W.3: 0 / 118
   * - N
     - 2164.8 x 24.1
     - 46,283
     - lanes 0-2 I write stages
     - 8.0%
     - 47 / 59
   * - H1
     - 2164.8 x 86.7
     - 175,822
     - lanes 0-2 less write stages
     - 70.8%
     - 109 / 213
   * - V1.1
     - 49.2 x 416.5
     - 16,670
     - shares lanes
     - 70.8%
     - 47 / 98
   * - V1.2
     - 49.2 x 416.5
     - 16,670
     - shares lanes
     - 70.8%
     - 87 / 98
   * - V2.1
     - 49.2 x 416.5
     - 16,670
     - shares lanes
     - 70.8%
     - 47 / 98
   * - V2.2
     - 49.2 x 416.5
     - 16,670
     - shares lanes
     - 70.8%
     - 87 / 98
   * - V3.1
     - 17.0 x 416.5
     - 0
     - shares lanes
     - 70.8%
     - 0 / 34
   * - V3.2
     - 17.0 x 416.5
     - 0
     - shares lanes
     - 70.8%
     - 0 / 34
   * - B
     - 2164.8 x 94.8
     - 193,486
     - solver (estimate), core control, lane 3 less write stages, lanes 0-2 Q write stages
     - 66.0%
     - 109 / 233
   * - V1.3
     - 49.2 x 416.5
     - 16,670
     - shares band B
     - 66.0%
     - 94 / 98
   * - V2.3
     - 49.2 x 416.5
     - 16,670
     - shares band B
     - 66.0%
     - 47 / 98
   * - V3.3
     - 17.0 x 416.5
     - 0
     - shares band B
     - 66.0%
     - 0 / 34
   * - S
     - 2164.8 x 27.2
     - 52,993
     - lane 3 and coefficient write stages
     - 7.0%
     - 47 / 67

The density and crossing figures rest on the solver estimate and on the
signal counts above, so they are estimates until the new netlist is
synthesized. The 3 by 3 arrangement does not meet the limits. Lanes 0 to
2 fill H1 and the gaps beside rows 1 and 2 to 70.8%, and band B reaches
66.0%. Beside row 2 the west strip carries 126 signals on 118 free
tracks, and V1 and V2 carry 87 on 98, because row 2 is crossed by the
three Q write wraps, the solver bus, the controller pins, the lane status
and the broadcast, about 300 signals against about 340 free tracks across
the whole width. No split of the widths removes that, and N and S, which
must stay about 24 um wide for their wraps, are left almost empty. A lane
also cannot be held to H1 alone: clear of its macros, H1 under column 1
has about 56,000 um2 of rows for lane 0's 60,100 um2. The arrangement therefore
has to change before the freeze, with fewer signals crossing row 2 and the
N and S channels put to use, and be planned again with this script.

The placements since then bear that out. On the netlist of 9b0dde7
(525,126 um2 at synthesis) scan and repair bring the cells to about
620,000 um2, 58% of the rows in the channels. The north and south bands
are held to 25% in global placement, so they keep their tracks for the
write wraps (``flow/edge_bands.tcl``), and the other channels then hold
51% to 78%. Every band is full along its length and every gap along its
height, and global routing leaves 33,653 of overflow, mostly the write
wraps routed straight across the macros (``runs/place_15.rst``). Turning
the rows so that only read data wraps, holding the lanes in their
columns, emptying the gaps and a uniform density each did worse, and the
largest outline within the die cap (36.97%) still left 18,367
(``runs/place_14.rst``). A smaller netlist did not help either, because
at 46% the die shrinks with it while the wraps stay (place 12 against
place 10). With 84% of the free area needed for rows at 65%, no channel
can be left to routing alone, and no placement of the 3 by 3 grid tried
within the 46% rule and the die cap has routed on met1 to met4.

On the frozen outline (place 16) the overflow is 31,149, and widening the
gaps at the west strip's expense did not lower it. Outlines beyond the
rules give the size that routing needs (``runs/place_16.rst``): with a
100 um west strip and wide gaps, 8,803 remain on the die cap, 1,100 at
34% and 36 at 31% (4.30 mm2, 6.4% over the cap). At 28% detailed routing
converges (10,786 violations after four rounds, mostly met1 shorts),
with no met1 reserve left by the netlist's 4.9 m of wire. A routed
layout needs a larger outline, signals on met5 or another arrangement,
or a netlist with less wire, and that decision lies above the block.

Turned arrangement
~~~~~~~~~~~~~~~~~~

The macros can also stand turned in five columns and two rows (2,082.7 x
1,366.2 um of macros), which you select with ``ECA_ARRANGEMENT=turned``
on make's command line. The 3 by 3 grid stays the default until a global
route shows the turned arrangement better. Column 1 holds the
coefficient store in row 2 and leaves row 1 empty, a 416.5 x 683.1 um
slot beside the link strip for the solver and core control. Each of
columns 2 to 5 holds one lane, its I macro in row 1 and its Q macro in
row 2. ``flow/macro_place.tcl`` picks each orientation by turning the
named pins to their faces:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Read data (``dout1``)
     - Read address (``addr1[6:2]``, ``csb1``)
     - Write port
   * - lane I, row 1
     - R270
     - east face, lane gap
     - south face, middle band
     - north face and the upper west face
   * - lane Q, row 2
     - MXR90
     - east face, lane gap
     - north face, middle band
     - south face and the lower west face
   * - coefficient store
     - MYR90
     - west face, link strip
     - south face
     - north face (toward the solver) and the upper east face

Each lane reads into the gap east of its column and runs its MAC there
and in the middle band under its column. Its write wraps cross only the
north or south channel over its own column, and the solver bus, the
regressor broadcast and the lane status run along the middle band. The
pins keep their places, because the readout pins already lie beside the
store's read faces and the regressor bus beside the middle band.

A turned macro is 683.1 um tall, exactly 99 route tiles, so a top edge
0 to 1.6 um above a tile line puts the bottom edge there too. Each west
edge lies 5.3 to 6.0 um above a tile line, so both long faces, which the
lanes use, leave at least 5.3 um of their outer tiles free. The turned
macros' met4 supply bars run along the met5 straps, so the macro grid
must lay a met5 strap on every bar. With the grid of this plan every
turned ``vccd1`` connects and no turned ``vssd1`` does, and
``flow/check_placed.tcl`` fails on it.

With the kit's heavier adjustments the channel plan scores the three
arrangements as follows:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Densest pool after scan
     - Largest crossing share of free tracks
     - Channels over the limits
   * - 3 by 3 grid (``grid``)
     - band B, 70.7%
     - S, 86%
     - 12
   * - turned, a lane in each column (``turned``)
     - solver, 64.4%
     - N over each lane column, 62%
     - none
   * - turned, each lane's macros facing one gap (``paired``)
     - solver, 69.1%
     - N over each lane column, 62%
     - 9

Only the turned arrangement meets both limits, but it does not route
better. After the tree and repair its global route left 109,716 of
overflow against the grid's 76,244, with 3.41 m of placed wire against
2.97 m, because a turned lane's pins lie on both long faces and its I and
Q read data about 800 um apart, so its logic spreads along the whole
column (``runs/place_17.rst``). The paired arrangement and regions that
hold the units to their pools did worse still, so the grid stays the
default.

Routing at the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline rule, the second freeze's die and the layer rule stand, so
routing is worked on through the routing settings, the power grid, the
arrangement and, if those are not enough, the netlist's crossing
traffic, in that order. Each attempt builds the clock tree and runs its
repair before the global route that judges it (``make flow-grt``), since
on place 16 the tree and repair took the overflow from 31,149 to 76,244.
``make flow-attempt-report`` then gives the overflow by layer, over the
macros and by channel, track use, wire by unit, density and crossing nets
per channel, setup at ss with the kit's RC and with met1 to met3
capacitance raised by 12%, and the two pictures.

- Track capacity. The global-route adjustments are set from detailed
  routes of windows cut from band H1 and band B (``runs/tracks_01.rst``):
  met1 0.10, met2 0.20, met3 0.10 and met4 0.10. The kit's figures (0.6,
  0.45, 0.2, 0.15) overflow every window, and an H1 window that global
  route passes at the chosen figures routes clean in detail.
  ``flow/outline.py`` reads them from ``flow/grt_layers.tcl``.
- Power grid. The grid is sized to about 1.5% of drop (section Power
  grid), which gives global route 9.4% more tracks
  (``runs/grid_01.rst``).
- Arrangement. The channel plan scores the 3 by 3 grid, the macros
  turned in five columns by two rows with the solver in a west slot, and
  the same with each lane's macros facing one gap. The turned
  arrangements score within the limits, but after the tree and repair
  they leave 109,716 and 116,615 of overflow against the grid's 76,244,
  because a turned lane has pins on both long faces and its I and Q read
  data lie about 800 um apart (``runs/place_17.rst``). The plan's scores
  count units' area and planned crossings, not each unit's own wire,
  which is most of the demand. The 3 by 3 grid is kept
  (``ECA_ARRANGEMENT=grid``).
- Density. With the sized grid the west strip filled to 86% and the
  bands to 79% while the edge bands held 20%. Global placement now holds
  the bands between macro rows to 68%, the west strip to 60% and the edge
  bands to 50% (``flow/edge_bands.tcl``).

Together these take the overflow after the tree and repair from 76,244
to 41,528 (``runs/attempt_01.rst``, attempt 04), two thirds of it still
over the macros around the centre column, with 66% of all tracks in use.
Global route therefore still overflows, and the flow keeps
``-allow_congestion`` and two detailed-route rounds to build the best
database. On attempt 04 the lanes' read results returning to the solver
took 38% of the overflow over the centre macro, because the merge of the
four returns sat beside row 2 and the solver in band B, so the returned
bits crossed row 2 twice (``runs/traffic_01.rst``). The third freeze
(RTL freeze) merges them where the lanes sit. On its global route the
nets across the gaps beside row 2 fall from 224 to 183 and from 168 to
142, and the overflow over the centre macro from 9,453 to 7,236, but the
total is 51,594, because that placement put more of the solver's own
registers into the gap beside row 3 (``runs/attempt_05.rst``). After scan
and the tree's repair the rows hold 65.9% of their area over all the
channels, above the 65% of R15, so a cap on one channel moves cells into
the next. Each unit's own nets remain the largest share of every channel
cut. The database is built with ``-allow_congestion`` and two
detailed-route rounds, and route 06 is the first routed with the sized
grid (``runs/route_06.rst``). Route 07 adds clock tree 02 and is the base
level of release 1.1 (``runs/route_07.rst``, 51,687 overflow).

Derivative outline
~~~~~~~~~~~~~~~~~~

Because the netlist does not route at the 46% outline, the block is also
built on a derivative outline, which is put to the chip team as a
proposal. The 46% outline stays the specification's, and its die goal
(3,750,222 um2) is listed as missed. ``ECA_OUTLINE`` selects the outline
together with its pins, its sign-off feed points
(``signoff/ollerton_eca.power.NAME.toml``, chosen with ``signoff run -D
outline=NAME``) and its floorplan check. ``derivative`` is the default,
and ``spec`` rebuilds release 1.1's outline with its fallback routing
settings (``-allow_congestion``, two detailed-route rounds, no antenna or
incremental repair). On the derivative, global route must leave no
overflow, timing and antennas are repaired on its parasitics, and
detailed routing runs its rounds to convergence.

Only the free area grows, since the macros and edge margins stay, so the
die is 2,603,900 + 526,402 / u um2 at a starting utilization u.
``flow/outline.py --utilization U`` lays out each trial with no die cap.
It searches the gaps, the east strip and the bands north of row 1,
between rows 1 and 2 and south of row 3, and scores each pool with its
units' area after scan, the tree and repair (682,427 um2 on attempt 05).
Band B and the west strip take the rest. The east strip is kept no wider
than the gaps, and each macro's top edge lies 0.3 to 0.8 um above a route
tile line.

Trials at 40%, 34%, 31% and 28% (``runs/outline_01.rst``) were routed
through the tree and repair. From 34% down the overflow was local, in the
mouths of the gaps beside row 3, where the solver's own nets crowd, and
antenna repair then stopped on GRT-0232. With those gaps and 20 um of
their mouths held to 30% (``ECA_ROW3_GAP_DENSITY``), the 28% trial's
global route left no overflow before or after repair, with no channel
above 82.3% of its tracks on any layer and setup at ss of -0.048 ns with
the kit's RC (-0.498 ns with met1 to met3 capacitance raised by 12%).
The 31% and 34% trials still overflowed with the cap (621 and 214). The
derivative is therefore the 28% outline: 2,593.48 x 1,732.64 um
(4,493,567 um2, 19.8% over the die goal), 27.92% at synthesis,
``flow/outline_derivative.mk``.

Pins
~~~~

The 268 link pins are on the west edge on met3: the readout request and
data near the coefficient store, then the regressor bus in two halves
around ``clk`` and ``rst_n`` at mid height. The controller pins are on the
north edge at its west end and the test pins on the south edge, both on
met2. The flow writes the order to ``reports/.../pin_order.csv`` for the
hand-off.

Power grid
----------

The grid is sized to its drop budget rather than to the rows, so that it
takes as few routing tracks as it can. Each standard-cell row has met1
rails. A pair of met2 straps (1.6 um, 0.6 um apart) runs down the middle
of every column that no macro covers, found from the placed macros, with
more pairs wherever a stretch between them is wider than 800 um, so no
rail runs more than 400 um to a strap. Each rail meets a strap with one
via1 array. Met5 straps of 3.2 um, 122.4 um apart per net, cross the whole
block, and a via stack joins a met2 strap to met5 only where the two
cross. No channel carries a met4 strap, and no rail carries a via stack
above met2. Cells are kept out from under each strap pair by a placement
blockage, since a met1 pin there has no way up to met2.

A macro grid joins the met5 straps to each SRAM's met4 ``vccd1`` and
``vssd1`` bars. An SRAM turned R90 or R270 has its bars along met5, so the
grid lays a met5 strap on every bar of a turned macro, from edge to edge.
``flow/check_supply.tcl`` (``make flow-supply``, and part of ``make
flow-checks``) fails unless every supply bar of every SRAM has a via of
its own net.

The block is fed at the west and east ends of its met5 straps, where the
chip grid joins. The drop budget is 3% of 1.60 V (48 mV) per rail at
ss_100C_1v60 with 6 mW per macro, and the grid is sized for about 1.5%.
On route 04's placement it reads 1.32% on VDD and 1.25% on VSS with 6 mW
per SRAM and the logic's sign-off power, where the previous grid (met4
straps every 27.14 um, each tied to every rail by a via stack) read
0.22%. It gives global route 9.4% more tracks (met2 16.6%, met4 18.7%).
The current densities are within the limits of the kit's technology LEF
except at the via4 cuts on an SRAM bar, where the analysis draws the
macro's whole current through one point (``runs/grid_01.rst``).

Clock tree and scan
-------------------

The ``clk`` root is at the middle of the west edge and the tree is
balanced over flops and SRAM clock pins together. West-edge port
registers must stay within 366 ps (3% of the period) of the mean arrival.
``ctl_clk`` has a small tree at the north-west corner.

The flow's tree builder makes the branches, and three steps of the
project's own go around it. The SRAM clock pins are taken off the clock
before the tree is built, because the builder would give them a macro
tree of their own. Afterwards each is fed by a chain of ``clkbuf_16``
from the ungated part of the tree, from the tap whose arrival brings the
pin nearest the registers' mean at ss and ff, because the ungated
registers arrive about 0.8 ns after the gated ones (``runs/cts_02.rst``).
Each clock is buffered at its pin, because the builder puts its first
buffer at the centre of the sinks. Link port registers more than 0.2 ns
from the mean arrival are moved to nearby leaves nearer the mean, at most
four to a leaf within 300 um.

The reset synchronizers are moved to their reset pins after global
placement (``flow/reset_place.tcl``). The reset ports' input delay is
referred to the mean clock arrival of about 5 ns, so their 12 ns bound
leaves under 1 ns for the port, its buffer and the wire to the first
stage. The SDC is then read again with propagated clocks, so the port
budgets follow the tree, and setup and hold are repaired.

Every clock gate is one level from ``clk``, and no gate is clocked by
another. Each lane has one gate. The solver's own gate opens while the
solver is busy or launching, and clocks every solver register that has
no gate of its own. The solver's other 66 gates (the pivot-row entries,
the y values, roots and largest y exponents, and those in the MAC, the
sequencer and the reciprocal square root) also take ``clk``. Each one's
enable is its own condition and the solver's enable, so it opens in
exactly the cycles in which it would open behind the solver's gate, and
the tree builder has only branches one gate deep to balance. With the
inner gates behind the solver's gate (place 12), it put a chain of
eleven delay buffers (3.0 ns at ss) at the head of the register tree to
match the two-gate branches. Every enable is launched from flops and
must meet its gate's setup at the rising edge of the gate's clock pin,
which the tree reaches earlier than the registers behind the gate.
On place 14 the builder inserted no delay buffers, and the repair after
the tree needed 13 resized cells and 1,816 hold buffers
(``runs/place_14.rst``). The insertion delay is still about 6 ns at ss.

Every flop is replaced by a scan flop after the floorplan and stitched by
location after global placement into nine chains: chains 0 to 7 on
``clk`` and chain 8 on ``ctl_clk``. No chain mixes clocks, so no lockup
latch is needed, and no chain ends on a synchronizer's first stage. The
clock gates of the lanes and the solver take ``scan_en`` as their test
enable.

Verification
------------

The top-level testbench (``tb/ollerton_eca_tb.sv``) works at the ports
only. It checks every read word, status response and handshake against
the interface specification, and the taps and masks of every solve
against the reference model, through case files that
``tests/cases/gen_cases.py`` writes from the model. Sign-off runs the
twelve runs of ``design.json``, which is as many as it allows. The runs
below are declared as an extra bench in ``signoff/ollerton_eca.toml``, so
coverage and mutants use them, and ``make bench`` runs them after the
sign-off bench through ``tests/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks
   * - ``start_launch``
     - 70 trials, each after a core reset, every other one with page 1
       visible. Each trial has two windows of 64 beats (two a subband,
       loading 32). In both, the last beat and a ``START`` byte are placed
       a set offset apart, from 19.4 clk cycles before the closing edge to
       47.5 after it in steps of 0.97 cycles, and beats keep arriving
       until 135 cycles after the close. A second ``START`` follows in
       each solve, and a ``SWAP`` is sent as the second window opens.
     - The first ``START`` is held in both windows, and in the first it
       opens the second window when the solve ends. The second ``START``
       is discarded and counted. The ``START`` held beside the ``SWAP`` is
       discarded and counted when the second solve ends. The masks of both
       solves and all 32 subbands of the second match the model. The
       offsets reached leave no gap of a clk cycle.
   * - ``swap_delay``
     - Ten windows of 512 beats (16 a subband, loading 1) with a fixed
       complex echo per subband, three times. A ``START`` is sent 100
       cycles after each window's last beat. After the odd solves (the
       first, third and so on) the ``SWAP`` follows 0, 2,816 or 5,632
       cycles (none, half or a whole window) after the status shows the
       solve count move on. Reads run through every window.
     - The held ``START`` opens the next window. The ``SWAP`` is held
       until that window's solve ends, the page never flips while the
       engine is busy, and the ``START`` held beside the ``SWAP`` is
       discarded and counted. Every page made visible matches the model
       and lies within the convergence limits of the echo.
   * - ``reset_solve``
     - Three windows of 256 beats (eight a subband, loading 8). The
       first is solved and made visible. ``rst_n`` is held low for the
       minimum 80 ns halfway through the second solve.
     - After the reset the status is that of a fresh core and every word
       reads zero from page 0. The third window, sent with its window
       length and loading again, matches the model of an engine fresh
       from reset, which takes the visible taps as zero.

The ``converge`` run ends with the ``weak_tap`` case, two windows of 512
beats (16 a subband, loadings 1 and 0) with random gaps and random reads.
In each subband tap k carries tone k, and one of taps 0 to 3 is 3.5 to 6
bits weaker than the rest and carries the echo. The y of that row then has
an exponent of 4 to 6 in 63 of the 64 solves (3 in the other), while no y
before it has an exponent above 0. The later forward rows align the
earlier y values to the largest y exponent so far, so the taps show
whether that exponent is tracked. With bit 2 of the largest y exponent
inverted in the compare that updates it, 63 of the 64 solves give other
taps in the model.

A ``START`` takes effect in the core at most 10 ``ctl_clk`` cycles (16.4
clk cycles) after its byte, and the solver launches after the last beat's
accumulator writes, about 35 cycles after the close. With the launch
taken as at most 45 cycles after the close, bytes sent from 19.4 cycles
before the close to 47.5 after it reach the core in every cycle from two
cycles before the close to two cycles after the launch. The two clocks
drift against each other, so for each trial the testbench picks, from the
next 400 clk edges, the closing edge whose distance to a ``ctl_clk`` edge
is nearest the wanted offset, and it checks that the offsets reached
leave no gap of a clk cycle. The first window's taps never become
visible, because its held ``START`` opens the second window before a
``SWAP`` can take effect, so its solve is checked through its masks.

The convergence limits are taken from the model by
``tests/cases/convergence.py``. Over 30 seeds of the ``swap_delay``
settings, the largest distance of a tap from the echo (the magnitude of
the complex difference) was 5.05e-3 after the first swap and 1.70e-3
after the later ones. The first is set by the loading, which biases the
first correction towards zero, and the later ones by the residual's noise
(0.5 LSB rms in each part) and its rounding. The testbench therefore
requires at most 6e-3 after the first swap and 2e-3 after every later
one. If the page flipped a quarter or half way into the second window of
a pair, that window would take the rest of its residual with other taps,
and the first swap's taps would land 0.43 or 0.51 from the echo.

The SRAM simulation model (``sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv``)
stops the run with an error when port 1 reads and port 0 writes one
address at the same clock edge. The kit's model only prints a warning and
then returns old or new data depending on the simulator's order of
events. The model counts, per instance, the edges at which port 1 reads
and port 0 writes different addresses, and the testbench prints the
counts at the end of every run.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutation run (``signoff run signoff/ollerton_eca.toml --only
mutants -j 4``) draws 30 mutants over all modules and 20 more in control
logic. Sign-off tries each survivor for equivalence and replaces one that
its proof shows to change no output. The table gives every survivor of
the default draw at commit aceeaab (the RTL of a12db27), numbered as
sign-off reports them, and mutant 103, which survived until the interface
specification defined ``ctl_tx_data`` while ``ctl_tx_valid`` is low.
The benches catch 29 of 30 and 19 of 20. A mutant called equivalent here
changes no port in any cycle, for the reason given. Sign-off itself
proved two more mutants of the draw equivalent and replaced them: the
``PHASE_UPDATE`` match inverted in slot 1's ``following_step`` (21), and
lane 2's ``in_valid`` stuck at 0 in the shadow load of sample 1 (106).
Its proof did not run on the sequencer that wrote each slot's ``issue``
through the elder slot's index, because that write formed a
combinational loop.

The equivalent survivors were also simulated in lockstep. A copy of the
testbench drove the RTL and sign-off's mutated model of the block with
the same inputs, with the one mutant switched on in the model, through
all 15 runs from a start of zeros. Every output except ``scan_out`` was
compared at each falling edge of both clocks while both resets were
released, and neither survivor gave a difference. The caught mutant 96
gave differences in the same comparison, so it can fail, and the model
with no mutant gave none.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``u_solver.tap_bias[7]`` stuck at 0
     - Equivalent. The bias is shift_r - shift_p + 22, where each shift
       is one more than the bit length of the largest diagonal or p
       part, and it is used only for a solved subband (a copy or a
       singular subband gets a zero correction). For 12-bit samples,
       every beat with x_k nonzero adds at least 1 to R_kk and at most
       2^23 to the sum of abs(e)^2, so abs(p_k) is at most 2^11.5 R_kk and
       shift_p is at most shift_r + 12. With shift_r at most 32 and
       shift_p at least 1, the bias lies between 10 and 53, so bit 7 is
       always 0.
   * - 91
     - lane 2's ``term`` counter without reset
     - Equivalent. ``term`` is used only while ``running`` is high, and
       ``running`` rises only at a commit, which loads ``term`` with 0 at
       the same edge. At other times it reaches only the operand
       registers, whose products are written only under ``term_valid``.
   * - 103
     - ``tx_remaining == 0`` stuck at 0 in the logic of ``ctl_tx_data``
     - Caught. After the last byte of a status response,
       ``ctl_tx_data`` changes to 0x00 while ``ctl_tx_valid`` is low,
       instead of holding the last byte transferred as the interface
       specification requires (section Status response). The testbench
       compares the idle value with that rule in every ``ctl_clk``
       cycle, and the ``ctl_reset`` run fails when the byte drops to
       0x00 after a response.

RTL freeze
----------

The RTL was first frozen at commit 66123be. Since then an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message gives that reason. The outline is derived again from the
netlist of each freeze (Floorplan). The first freeze's outline is
withdrawn (Change after the first freeze).

The second freeze is the in-place RTL of commit 9b0dde7, whose netlist
(57,068 cells, 525,126 um2 with ABC's speed script) has been placed and
routed since place 14 with no RTL change. The outline in
``flow/outline.mk`` is derived from that netlist and fixed from the
freeze on (Floorplan). The block does not yet route on it (Channel
plan, place 15 and route 03). The ways that remain open are a larger
outline, signals on met5, and another arrangement of the macros, and
none of them needs an RTL change. If one of them does, the change will
need a reason as above, and the freeze after it will derive the outline
again.

The third freeze is commit 46c7ee1. Global route still overflowed after
the measured layer adjustments, the sized grid, the density caps and two
other arrangements (Routing at the frozen outline), so the freeze lowers
crossing signals per free track. It changes only where the lanes' returns
are merged, which the channel plan scores before the freeze: the gap
beside row 2 between columns 1 and 2 goes from 149 to 107 of its 194 free
tracks (``python3 flow/outline.py SYNTH_STAT --return-merge together``
against the default ``by-row``). The bit-exact model, the testbench and
its cases are unchanged. On the frozen RTL the locked bench (16 items and
the three extra runs), the unit bench, the core smoke test, coverage (4 of
4), the mutants (2 of 2) and the four-state check on the synthesized
netlist pass, and sign-off's
gate-level runs on that netlist pass 12 of 12 (its final-netlist item
waits for the routed database). The netlist has 57,104 cells and 526,402
um2, and ``flow/outline.py`` gives the second freeze's core and die at
45.92% (429b73d).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Cells and area at synthesis
   * - each lane product's rows registered in the product's own block,
       the working sets' column exponents packed, and the complex MAC's
       carry-save bits above the 36-bit product tied to the values they
       always take
     - sign-off's netlist-against-RTL check found 531 registers whose
       netlist names held other RTL bits, because synthesis maps an
       unpacked array of words as a memory and renumbers it
     - 101,563 cells (+94 against 101,469), +1,096 um2
   * - every working-set entry clocked through its own gate, with one
       two-way write select an entry and read ports narrowed to the
       entries that each one uses
     - route 01 left 94,771 of global-route overflow with 85% of the
       met1 to met4 tracks in use, and the working sets were a third of
       the cells
     - 96,644 cells and 621,245 um2 (43.36% of the free area) with both
       changes
   * - the solver's area: each MAC part's two products reduced in one
       Booth tree with resolved sums, every register entry of the solver
       and the MAC's sums clocked through their own gates, the fetch
       ports selected by one-hot terms, the step registers narrowed to the
       MAC's fields, and the normalizer's and tap path's registers trimmed
     - place 09: the solver (29,894 cells, 269,471 um2) made the west
       strip and band B too dense to route
     - solver 22,092 cells and 202,727 um2 (-24.8%), block 56,769 cells
       and 518,215 um2, at commit ec72697
   * - each lane's product resolved in the accumulate stage: stage 2
       registers two rows a part, stage 3 adds them with the old sum
     - place 09: lane 2's product registers missed setup by 0.96 ns at
       placement
     - lanes +398 cells and +6,765 um2 (65,029 cells at 0000153); with
       the smaller solver, 57,067 cells and 523,216 um2 at 4f8b108
   * - every solver clock gate clocked from ``clk`` with the solver's
       enable in its own, and each sequencer slot's ``issue`` written by
       its own expression
     - place 12: the tree builder matched the solver's two-gate branches
       with eleven delay buffers (3.0 ns at ss) at the head of the
       register tree, and sign-off's proof model found a combinational
       loop, which Yosys traced to ``issue``
     - 57,068 cells and 525,126 um2 at a12db27, against 57,067 and
       523,216 at 98e5d6a (+513 um2 of it in ``eca_norm``, whose RTL did
       not change)
   * - third freeze: the lanes' returns merged where the lanes sit,
       lanes 0 to 2 in ``eca_return_merge`` and lane 3 beside the solver
     - traffic 01: with the four returns merged beside row 2, lane 3's
       return crossed row 2 to the merge and the merged bus crossed back,
       38% of the overflow over the centre macro
     - 57,104 cells and 526,402 um2 at 46c7ee1 (+42 ``or3`` in the new
       unit, the 42 top-level ``or4`` now ``or2``; ``eca_ingest`` -6
       cells and +908 um2 with its RTL unchanged, not traced)

Change after the first freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first frozen netlist held each of the two subbands being solved in a
register working set of 44 complex 18-bit entries with three read ports.
The solver came to 61,188 of the block's 96,644 cells. On the outline
derived from it, route 01, route 02 and place 05 needed 83% to 96% of
every met1 to met4 track, global routing ended with overflow in every run,
and route 02's detailed routing left 36,170 violations, so the block could
not be routed. The working sets were therefore removed and the solver
factors in place in the lane macros, as the Solver section describes. That
is an architectural change after the freeze, and the first freeze's
outline is withdrawn with the netlist that it was derived from.

The first synthesis of the in-place RTL (commit 66328fd, ``make
flow-synth``, Yosys with the slang front end, ss_100C_1v60 library) gives
the cells below with ABC's area script, which the flow uses, and with its
delay script (``ABC_AREA = 0``) for comparison with the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, area script
     - Cells, delay script
   * - solver (``eca_solver``)
     - 35,124
     - 29,396
   * - of which ``eca_cmac``
     - 12,645
     - 12,575
   * - of which ``eca_solve_seq``
     - 5,131
     - 4,411
   * - of which ``eca_norm``
     - 3,315
     - 2,246
   * - of which ``eca_rsqrt``
     - 1,182
     - 1,213
   * - of which the pivot row, y and root registers and operand fetch
     - 12,850
     - 8,950
   * - each lane (``eca_lane``)
     - 9,093 to 9,955
     - 7,267 to 7,804
   * - ingest, core control, controller port, coefficient store, top
     - 6,786
     - 4,384
   * - block
     - 80,502 (549,244 um2)
     - 64,073 (580,047 um2)

The solver is about half its size in the first freeze (61,188 cells with
the area script), but three times the plan's estimate of 9,000, mostly
because the complex MAC alone is 12,600 cells. The lanes' port
multiplexers and read normalizer add about 1,000 cells to each lane with
the delay script.
