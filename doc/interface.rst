Ollerton-ECA interface
======================

Ollerton-ECA takes regressor beats from the link block, accumulates the
autocorrelation matrix and cross-correlation vector of each of 32 subbands
over a window, solves for a tap correction at the end of the window and
writes the new taps into the back page of a two-page coefficient store.
The FPGA reads the visible page over the link port. The node controller
programs the engine with command packets on its own clock and reads status
packets back. This document gives what you see at the ports, fully enough
to verify the block from.

Ports
-----

All ports are synchronous to the clock named in the table. Inputs are
sampled at the rising edge. Every ``lnk_`` and ``ctl_`` input lands in a
flop and every such output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Use
   * - ``clk``
     - 1
     - in
     -
     - core clock, 81.92 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``lnk_rx_valid``
     - 1
     - in
     - ``clk``
     - regressor beat valid
   * - ``lnk_rx_ready``
     - 1
     - out
     - ``clk``
     - regressor beat ready
   * - ``lnk_rx_data``
     - 221
     - in
     - ``clk``
     - regressor beat
   * - ``lnk_rd_req``
     - 1
     - in
     - ``clk``
     - coefficient read request
   * - ``lnk_rd_addr``
     - 8
     - in
     - ``clk``
     - subband (7:3) and tap (2:0)
   * - ``lnk_rd_valid``
     - 1
     - out
     - ``clk``
     - read data valid
   * - ``lnk_rd_data``
     - 32
     - out
     - ``clk``
     - tap word
   * - ``lnk_rd_page``
     - 1
     - out
     - ``clk``
     - page that the word was read from
   * - ``ctl_clk``
     - 1
     - in
     -
     - controller clock, 50 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - 1
     - in
     - async
     - controller reset, active low
   * - ``ctl_rx_valid``
     - 1
     - in
     - ``ctl_clk``
     - command byte valid
   * - ``ctl_rx_ready``
     - 1
     - out
     - ``ctl_clk``
     - command byte ready
   * - ``ctl_rx_data``
     - 8
     - in
     - ``ctl_clk``
     - command byte
   * - ``ctl_tx_valid``
     - 1
     - out
     - ``ctl_clk``
     - response byte valid
   * - ``ctl_tx_ready``
     - 1
     - in
     - ``ctl_clk``
     - response byte ready
   * - ``ctl_tx_data``
     - 8
     - out
     - ``ctl_clk``
     - response byte
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     -
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - 9
     - in
     - ``clk`` (0 to 7), ``ctl_clk`` (8)
     - scan chain inputs
   * - ``scan_out``
     - 9
     - out
     - ``clk`` (0 to 7), ``ctl_clk`` (8)
     - scan chain outputs

Every stream port uses the valid/ready handshake: a transfer happens at a
rising edge where both valid and ready are high. A sender holds valid and
its data until the transfer.

Normal operation
----------------

A typical adaptation cycle runs as follows.

1. The controller sends ``SET_WINDOW`` and ``SET_LOADING`` once, or
   whenever they change.
2. The controller sends ``START``. A window opens and the engine
   accumulates the next N beats from the link, where N is the window
   length.
3. After the Nth beat the window closes. The lanes drain, the solver
   runs, and the back page receives new taps for all 32 subbands.
4. The controller reads status until ``busy`` is 0, then sends ``SWAP``.
   The new taps become visible to the FPGA at the next flip point of the
   readout (see Coefficient readout).
5. The FPGA loads the visible page into its cancellation filters. The
   controller then sends the next ``START``.

The engine is busy from the edge at which a window opens until the
edge after its last coefficient write. The visible page never changes
while the engine is busy.

Canceller equation
------------------

The FPGA applies the taps as stored, as an ordinary FIR filter over the
reference samples of one subband:

    y = sum over k of w_k x_k,     e = d - y

where x_k is the reference sample at tap k, d is the received signal and
e is the residual sent in the beat. The taps are not conjugated. The
engine accumulates, for each subband,

    R_ij = sum over beats of conj(x_i) x_j        (i <= j)

    p_i  = sum over beats of conj(x_i) e

and solves R c = p for the correction c. The new taps are
w_new = sat(w_visible + c), where w_visible is the visible page's taps of
that subband (zero when the visible page is invalid). With a fixed echo
and a small enough loading, repeated windows converge on the echo path and
then hold.

Regressor stream
----------------

Beat format
~~~~~~~~~~~

Each sample is a 12-bit two's complement value.

.. list-table::
   :header-rows: 1

   * - Bits of ``lnk_rx_data``
     - Field
   * - 24k+11 : 24k
     - x_k, I part (k = 0 to 7)
   * - 24k+23 : 24k+12
     - x_k, Q part
   * - 203 : 192
     - residual e, I part
   * - 215 : 204
     - residual e, Q part
   * - 220 : 216
     - subband, 0 to 31

Pacing
~~~~~~

The engine accepts beats at a steady rate of one every 11 ``clk`` cycles.
A beat taken 21 or more cycles after the one before it can be followed by
a second at the next edge, because the port register and a holding
register form a two-entry buffer. With ``lnk_rx_valid`` held high, every
interval between accepted beats is at most 12 cycles and exactly 11 from
the third interval on, and no beat is lost. The same pacing applies whether
or not a window is open.

A beat accepted while no window is open, or while the engine is busy with
a closed window, is dropped and counted in ``dropped_beats``. A beat
accepted while a window is open counts toward the window length, even if
its subband has already had many beats.

Accumulation
~~~~~~~~~~~~

Every accumulator is 32-bit two's complement, separately for the I and Q
parts. A sum that would leave the range saturates at 2^31 - 1 or -2^31,
and the subband's saturation bit is set for the window. The first beat of
a subband in a window writes its products instead of adding them to the
old sums, so no memory is cleared between windows.

The full-scale window limit is 255 beats of one subband. A diagonal
product of a full-scale sample is 2 x 2048^2 = 2^23, so the 256th
full-scale beat of one subband reaches 2^31 and saturates. Real windows
are longer because the signal sits well below full scale. A window may
therefore hold any number of beats, and a subband that saturates is
reported and keeps its taps.

Controller commands
-------------------

A command is an opcode byte followed by a fixed number of payload bytes,
most significant byte first.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Effect
   * - 0x01
     - ``SET_WINDOW``
     - 2 bytes, length 1 to 65535
     - sets the window length in beats; a length of 0 is discarded and
       counted in ``discarded_commands``
   * - 0x02
     - ``SET_LOADING``
     - 1 byte, code 0 to 255
     - sets the diagonal loading code
   * - 0x03
     - ``START``
     - none
     - opens a window, or is held (see Requests that meet)
   * - 0x04
     - ``SWAP``
     - none
     - makes the back page visible, or is held
   * - 0x05
     - ``STATUS``
     - none
     - returns one status response

Any other opcode byte is dropped and counted in ``unknown_opcodes``. The
next byte is read as an opcode.

The window length and loading code are copied into the window when it
opens, so a change while a window is open takes effect at the next one.
After a core reset the length is 1024 and the loading code is 16.

``ctl_rx_ready`` changes only at ``ctl_clk`` edges. It is low while
``ctl_rst_n`` is low (it falls with ``ctl_rst_n`` at once), and from the
fourth ``ctl_clk`` edge after ``rst_n`` falls until the fourth after its
release; a byte taken before that edge is parsed as usual. It is also low
while the port holds a complete command that the core has not yet taken,
and from a ``STATUS`` until its response starts. After any other command it is high
again at most 8 ``ctl_clk`` cycles after the last byte. A command, an
unknown opcode included, takes effect in the core at most 10 ``ctl_clk``
cycles after its last byte is transferred.

Status response
~~~~~~~~~~~~~~~

A ``STATUS`` command is answered with 19 bytes on ``ctl_tx``. The response
reflects every command transferred before the ``STATUS`` opcode, an
unknown opcode included, and none after it. ``ctl_tx_valid`` rises at most
12 ``ctl_clk`` cycles after the ``STATUS`` byte is transferred, or 2 cycles
after the last byte of the response before it, whichever is later. Masks
describe the last completed solve, with bit n for subband n.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x85, response code
   * - 1
     - flags: bit 0 ``core_in_reset``, bit 1 ``busy``, bit 2
       ``window_open``, bit 3 ``start_held``, bit 4 ``swap_held``, bit 5
       ``visible_page``, bit 6 ``page0_valid``, bit 7 ``page1_valid``
   * - 2 to 5
     - ``sat_mask``, bits 31:24 first
   * - 6 to 9
     - ``singular_mask``, bits 31:24 first
   * - 10 to 13
     - ``empty_mask``, bits 31:24 first
   * - 14, 15
     - ``dropped_beats``, 16 bits, saturating
   * - 16
     - ``unknown_opcodes``, 8 bits, saturating
   * - 17
     - ``discarded_commands``, 8 bits, saturating
   * - 18
     - ``solve_count``, 8 bits, wrapping

``swap_held`` is 1 from a swap's receipt until the page flips. The 19
bytes are one snapshot, taken before the first byte is offered. A status
request that was transferred before a core reset, and whose response has
not started by the third ``ctl_clk`` edge after ``rst_n`` falls, is
answered without waiting for the core, with ``core_in_reset`` set and
every other field zero. A response that starts by that edge carries a
snapshot taken before the reset. A response that has
started always finishes with all 19 bytes, whatever happens to the core
reset meanwhile. ``ctl_tx_valid`` is held with its byte until
``ctl_tx_ready``, and may be low for a cycle between bytes.
``ctl_rx_ready`` may also drop for a cycle after each byte it takes.

While ``ctl_tx_valid`` is low, ``ctl_tx_data`` holds the last byte
transferred on ``ctl_tx``. It is 0x00 from a controller reset until the
first transfer after it. A core reset alone does not change it.

Solve
-----

The solve starts when the last beat's updates have been written to the
accumulators. For each subband it writes all eight taps of the back page:

.. list-table::
   :header-rows: 1

   * - Subband state at the solve
     - Taps written
     - Status
   * - at least one beat, no saturation, pivots above the minimum
     - sat(w_visible + c)
     -
   * - no beat in the window
     - w_visible
     - ``empty_mask`` bit
   * - an accumulator saturated
     - w_visible
     - ``sat_mask`` bit only (the subband is not solved)
   * - a pivot at or below the minimum
     - w_visible
     - ``singular_mask`` bit

The valid and saturation bits of the subbands are frozen when the solver
starts, after the last accumulator write has landed, so the last beat of a
window counts in both. The solve takes at most 8,000 ``clk`` cycles from
the edge that accepted the window's last beat to the last coefficient
write. The back page is marked valid when the solve ends.

Number formats
~~~~~~~~~~~~~~

A tap word is ``{I[15:0], Q[15:0]}``. Each part is signed 16-bit with 13
fraction bits, so a tap lies in [-4, 4) with a step of 2^-13. The
correction saturates to that range when it is added.

The solver first scales R by a power of two so that its largest diagonal
entry lies in [0.25, 0.5), then adds code x 2^-12 to every diagonal
entry, where code is the loading. The loading is therefore relative to the
largest diagonal entry, between 2^-13 and 2^-10 of it per code step. The
working formats and the accuracy against a double-precision solve are
given in the plan's Solver section.

Coefficient readout
-------------------

A read request is sampled with its address at a rising edge of ``clk``.
Exactly four cycles later ``lnk_rd_valid`` is high for one cycle with the
tap word on ``lnk_rd_data`` and its page on ``lnk_rd_page``. A request can
be sampled in every cycle. A read of an invalid page returns zero with
``lnk_rd_valid`` high. While ``lnk_rd_valid`` is low, ``lnk_rd_data`` and
``lnk_rd_page`` carry no meaning.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - ``lnk_rd_req`` and ``lnk_rd_addr`` sampled
   * - E4
     - ``lnk_rd_valid``, ``lnk_rd_data`` and ``lnk_rd_page`` change

Page flip
~~~~~~~~~

A swap does not flip the page at once. It flips at the first flip point,
which is an edge where either of these holds:

- a request for tap 0 is sampled (this request reads the new page), or
- no request is sampled, and the last request sampled since the core reset
  was for tap 7, or none has been sampled.

So when the FPGA reads each subband in tap order, from tap 0 to tap 7,
every subband comes from one page, even with idle cycles inside a
subband. Every word reports its page on ``lnk_rd_page``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` while idle, no swap waiting
     - the window opens
   * - ``START`` while busy (window open, draining or solving)
     - held; opens the next window at the edge after the solve ends
   * - ``START`` while a start is already held
     - discarded, counted in ``discarded_commands``
   * - ``START`` while a swap waits for its flip point
     - held until the page has flipped; opens its window two edges after
       the flip point (a beat taken at that edge is its first)
   * - ``SWAP`` while busy
     - held until the solve ends, then waits for a flip point from the next
       edge
   * - ``SWAP`` as a held ``START`` opens its window
     - held as a ``SWAP`` while busy
   * - ``SWAP`` while a swap is held or waiting
     - discarded, counted
   * - a start and a swap both held when the solve ends
     - the swap goes ahead; the start is discarded at the edge after the
       solve ends and counted, because
       the FPGA has not loaded the new page yet; send ``START`` again
       after the FPGA has loaded it
   * - ``SET_WINDOW`` or ``SET_LOADING`` at any time
     - takes effect at the next window opening
   * - read request during a swap's wait
     - reads the old page until the flip point
   * - read of an invalid page
     - zero, ``lnk_rd_valid`` high
   * - the solver writing the back page while the FPGA reads
     - no conflict: the solver writes only the back page, and the page
       cannot flip while busy
   * - ``STATUS`` transferred just before a core reset
     - answered without waiting for the core, with ``core_in_reset`` set,
       unless its response starts by the third ``ctl_clk`` edge after
       ``rst_n`` falls
   * - unknown opcode
     - dropped and counted
   * - beat with no window open
     - accepted at the normal pace, dropped and counted

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. Each is also synchronized into the
other domain, where it clears that domain's half of every crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What carries on
   * - ``rst_n`` alone
     - 80 ns (7 ``clk`` cycles, 4 ``ctl_clk`` cycles)
     - window, solve, held commands, counters, masks, page valid bits
       (both pages read as zero), visible page (0), readout pipeline,
       link buffers, the core half of the crossings; settings return to
       their reset values
     - the controller port finishes a response in progress and answers
       a ``STATUS`` whose response has not started by the third
       ``ctl_clk`` edge after ``rst_n`` falls with ``core_in_reset`` set;
       it takes no byte from the fourth ``ctl_clk`` edge after ``rst_n``
       falls until the core has left reset; a command waiting in the
       crossing is lost
   * - ``ctl_rst_n`` alone
     - 80 ns
     - packet parser, response builder (a response in progress stops),
       the controller half of the crossings
     - window, solve, readout and ingest, settings, counters and masks; a
       command still crossing is lost
   * - both
     - 80 ns each, in any order or overlap
     - everything above
     -

While ``rst_n`` is low, ``lnk_rx_ready`` is low, ``lnk_rd_valid`` is low
and read requests are ignored. ``ctl_rx_ready`` changes only at
``ctl_clk`` edges. It is low while ``ctl_rst_n`` is low, and from the
fourth ``ctl_clk`` edge after ``rst_n`` falls until the fourth after its
release; a byte taken before that edge is parsed as usual. A read request is served from the third rising
edge after release. ``lnk_rx_ready`` and ``ctl_rx_ready`` are high from
the fourth (for ``ctl_rx_ready``, the fourth ``ctl_clk`` edge after the
release of either reset) unless another rule holds them low, so the first
beat or byte is taken at the fourth edge.
Accumulator and coefficient memories keep their contents over a reset;
the valid bits make them unreadable.

Test
----

With ``test_mode`` high the reset synchronizers pass the reset pins
straight through, so the tester controls the resets. With ``scan_en``
high every flop shifts along its chain and the clock gates of the lanes
and the solver are open. Hold ``rst_n`` and ``ctl_rst_n`` high while
``scan_en`` is high, because a reset during shift clears the chains. Chains 0 to 7 are clocked by ``clk`` and chain 8
by ``ctl_clk``. In functional use both pins are 0. ``scan_out`` is
defined only while ``scan_en`` is high: in functional use it shows the
last flop of each chain, which may have no reset, so it can be unknown
after reset.
