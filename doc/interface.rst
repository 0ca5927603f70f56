SIENA-ACQ interface
===================

SIENA-ACQ talks to the MAC through three ports on its north edge: a
request/acknowledge register port, the start-of-frame trigger and a valid/ready
result port. All three are synchronous to ``clk``. The MAC sets up the code
table and the search parameters over the register port, pulses ``trig_sof`` at
the start of a frame and gets one result for every trigger that the block
accepts. How the result is computed is given in the SIENA-ACQ specification
(section Signal processing).

We count rising edges of ``clk``. Cycle n is the clock period that starts at
edge n, so a signal that the MAC drives in cycle n is sampled by the block on
edge n + 1.

Ports of siena_acq
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 99.84 MHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data while ``reg_ack`` is high, 0 for writes and at other times
   * - ``trig_sof``
     - in
     - 1
     - start of frame
   * - ``res_valid``
     - out
     - 1
     - a result is waiting
   * - ``res_ready``
     - in
     - 1
     - the MAC takes the result
   * - ``res_data``
     - out
     - 64
     - result (section Result port)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - scan mode, every reset follows ``rst_n`` directly
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, driven low in the RTL and stitched in the flow
   * - ``adc_vin_i_p``, ``adc_vin_i_n``, ``adc_vin_q_p``, ``adc_vin_q_n``
     - in
     - 1 each
     - ADC analog inputs, wired straight to ``u_adc``
   * - ``VDD``, ``VSS``
     - supply
     -
     - core supply
   * - ``VDDA``, ``VSSA``
     - supply
     -
     - ADC supply, south edge, connected to ``u_adc`` only

Register port
-------------

The MAC drives ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds them until it samples ``reg_ack`` high. The block takes a request on an
edge where ``reg_req`` is high and ``reg_ack`` is low, unless it took one on
the edge before. It raises ``reg_ack`` on the next edge and keeps it high for
exactly one cycle, with ``reg_rdata`` valid for that cycle. A write takes
effect on the edge that raises ``reg_ack``, and a read returns the register's
value just after the edge that took the request. Because ``reg_ack`` is still
high on the edge where the MAC sees it, a request that stays up is not taken
twice, and a MAC that keeps ``reg_req`` high gets its next request served
exactly once. A request presented in cycle n is taken on edge n + 1 and
acknowledged on edge n + 2, and the next one can be presented in cycle n + 3,
so back-to-back transfers take three cycles each.

A read of ``PEAK_SUM`` followed by a write of 8 to ``COARSE_BLOCKS``:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``reg_req``
     - ``reg_write``
     - ``reg_addr``
     - ``reg_ack``
     - ``reg_rdata``
     - what happens
   * - 0
     - 1
     - 0
     - 0x12
     - 0
     - 0
     - the MAC presents a read
   * - 1
     - 1
     - 0
     - 0x12
     - 0
     - 0
     - taken on edge 1
   * - 2
     - 1
     - 0
     - 0x12
     - 1
     - PEAK_SUM
     - acknowledged
   * - 3
     - 1
     - 1
     - 0x02
     - 0
     - 0
     - the old request was not taken on edge 3, where the MAC saw
       ``reg_ack``, and the MAC now presents a write
   * - 4
     - 1
     - 1
     - 0x02
     - 0
     - 0
     - taken on edge 4
   * - 5
     - 0
     - x
     - x
     - 1
     - 0
     - acknowledged, and ``COARSE_BLOCKS`` holds 8 from this cycle

Registers
~~~~~~~~~

Registers are 32 bits wide. Only the bits listed are stored. Other bits read 0
and ignore writes. An unmapped address reads 0 and ignores writes, and is
acknowledged like any other. Where a register limits its value, the limit is
applied to the field's bits alone. For example, a write of 600 to
``SEARCH_WINDOW`` stores 88 (bits [8:0]) and a write of 510 stores 507, a
write of 0x10 to ``COARSE_BLOCKS`` stores 1, and a write of 9 to
``FINE_PASSES`` stores 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - 1
     - [0] ENABLE: triggers are accepted
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] BUSY, [1] RESULT_PENDING (``res_valid``), [7:4] ``cand_busy`` of
       slice s in bit 4 + s, as registered by the top one cycle after the
       slice drives it, [8] TRIG_MISSED (W1C), [9] WRITE_REFUSED (W1C).
       TRIG_MISSED rises on the edge after the ignored trigger's edge,
       WRITE_REFUSED on the refused write's ``reg_ack`` edge.
   * - 0x02
     - ``COARSE_BLOCKS``
     - RW
     - 4
     - [3:0] N, blocks accumulated (a write of 0 stores 1)
   * - 0x03
     - ``THRESHOLD_RATIO``
     - RW
     - 64
     - [7:0] ratio in 1/256 (64 is 0.25)
   * - 0x04
     - ``SEARCH_WINDOW``
     - RW
     - 64
     - [8:0] W in chips (a write above 507 stores 507). A path e chips
       after the peak has d = 508 - e, so W must stay below 508 minus the
       longest delay after the peak at which a path can pass the threshold.
   * - 0x05
     - ``PEAK_MIN``
     - RW
     - 0
     - [31:0] the peak sum must exceed this for a preamble to be found
   * - 0x06
     - ``DRIFT_CENTRE``
     - RW
     - 0
     - [15:0] centre phase step of the first fine pass
   * - 0x07
     - ``DRIFT_SPACING``
     - RW
     - 64
     - [15:0] spacing of the drift hypotheses in the first fine pass
   * - 0x08
     - ``FINE_PASSES``
     - RW
     - 1
     - [2:0] fine passes (0 stores 1, above 4 stores 4)
   * - 0x09
     - ``ADC_CONFIG``
     - RW
     - 1
     - [7:0] to the ADC's configuration inputs, bit 0 also enables the output
       of the testbench's ADC model
   * - 0x10
     - ``FINE_CYCLES``
     - RO
     - 0
     - cycles of the last fine pass, first to last broadcast word inclusive
       (4,877)
   * - 0x11
     - ``FRAME_CYCLES``
     - RO
     - 0
     - edges from the trigger edge to the edge that raises ``res_valid``
   * - 0x12
     - ``PEAK_SUM``
     - RO
     - 0
     - global peak sum of the last frame
   * - 0x13
     - ``PEAK_LAG``
     - RO
     - 0
     - [8:0] global peak lag of the last frame
   * - 0x14
     - ``HW_INFO``
     - RO
     - const
     - [7:0] ENGINES, [15:8] PASSES, [23:16] BLOCK_SYMBOLS
   * - 0x20 to 0x27
     - ``CODE0`` to ``CODE7``
     - RW
     - 0
     - code entry 16w + i of ``CODEw`` in bits [2i+1:2i]: 00 is 0, 01 is +1,
       11 is -1, 10 is 0. Entry 127 (``CODE7`` [31:30]) does not exist and
       reads 0.

The configuration registers are 0x00, 0x02 to 0x09 and 0x20 to 0x27. The
block forwards every applied write of 0x03, 0x04, 0x06, 0x07 and 0x20 to 0x27
to all four slices with the value that it stored (section Slice
configuration). A write to ``STATUS`` changes only its W1C bits, and a write
to a read-only register changes nothing. Neither is ever refused.

``PEAK_SUM`` and ``PEAK_LAG`` are updated once the global peak of a frame is
known, found or not. They change once per frame, on an edge after X and no
later than V (section Trigger and section Result port). Which edge that is
is left free. ``FINE_CYCLES`` restarts at 1 with the first word of
every fine pass and reaches its final value with the last word, and
``FRAME_CYCLES`` restarts at 1 on the edge after the trigger and stops on the
edge that raises ``res_valid``. A read during a frame therefore returns the
running count, and a frame without a fine pass leaves ``FINE_CYCLES`` as it
was. With ``ENGINES`` = 12, ``HW_INFO`` reads 0x000C0B0C.

Trigger
-------

A trigger is an edge on which ``trig_sof`` is high. The block accepts it when
ENABLE is 1 and no acquisition is running. The ADC word registered on the same
edge is word 0 of the frame, and all chip positions count from it. Only the
frame controller takes ``trig_sof``, and it starts capture, accumulation and
the scheduler together. The frame copies ``COARSE_BLOCKS`` at the trigger, and
since configuration writes are refused from then on (section Where requests
meet), it runs with the settings as they stand just after the trigger edge.

Let X be the edge of an accepted trigger and R the edge on which its result is
transferred. BUSY is set on edge X + 1 and cleared on edge R. A trigger on
edges X + 1 to R - 1 is ignored and sets TRIG_MISSED, and the running frame
goes on unchanged. A trigger on edge R is accepted, because the result leaves
on that edge. A trigger while ENABLE is 0 is ignored and sets nothing. A pulse
longer than one cycle counts as several triggers, of which the first starts the
frame and the rest set TRIG_MISSED. A CTRL write acknowledged on the
trigger's edge decides with its new ENABLE, so ENABLE is 1 throughout a
frame.

Result port
-----------

The block raises ``res_valid`` once per accepted trigger, on edge V, and holds
``res_data`` stable while ``res_valid`` is high. The result is transferred on
the first edge on which ``res_valid`` and ``res_ready`` are both high, and
``res_valid`` falls on that edge. The MAC may raise ``res_ready`` early or
hold it low as long as it likes. While ``res_valid`` is low, ``res_data`` keeps
the last result (0 after reset).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - mag: Pw at the reported lag and drift, or the peak sum if no preamble
       was found
   * - [47:32]
     - drift: phase step of the best hypothesis, 0 if not found
   * - [56:48]
     - lag: first-path lag, 0 if not found
   * - [57]
     - found
   * - [63:58]
     - zero

A result that waits two cycles for the MAC:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``res_valid``
     - ``res_ready``
     - what happens
   * - V
     - 1
     - 0
     - raised on edge V, with ``FRAME_CYCLES`` = V - X
   * - V + 1
     - 1
     - 0
     - the MAC is not ready
   * - V + 2
     - 1
     - 1
     - the MAC is ready
   * - V + 3
     - 0
     - x
     - transferred on edge V + 3 (R). BUSY is clear, and a trigger on edge
       V + 3 would have been accepted.

Reset
-----

The block has one clock domain and one reset pin, and ``rst_n`` resets both
levels together. While ``rst_n`` is low, every flop is held in reset: the
registers take their reset values, STATUS reads 0, ``reg_ack`` and
``res_valid`` are low, capture stops, and a running frame ends without a
result. A result that was waiting on ``res_ready`` is lost. A pulse of any
length resets the block, with no clock edge in it too. The SRAMs keep
their contents, but nothing reads a word that the new frame has not written.
The first symbol of each block writes the accumulator, block 0 writes the lag
sums, the first window writes the fine accumulators, and the fine pass starts
after its history words are written.

The release goes through the two-flop synchronizers. Let A be the first edge
on which ``rst_n`` is high (released at least a setup time before it). The
logic leaves reset after edge A + 1, and edge A + 2 is the first edge on which
a register request or a trigger can be taken. No port accepts a transfer
before that: ``reg_req`` and ``trig_sof`` are ignored without setting any flag,
and ``res_ready`` has no effect. The slices' synchronizers sample the same
pin, so the slices leave reset on the same edge as the top. If ``rst_n`` rises
inside a flop's setup window they may leave it one edge apart, which is
harmless because the first configuration write reaches a slice on edge A + 4
at the earliest.

A read request and a trigger pulse, both held high through reset:

.. list-table::
   :header-rows: 1

   * - edge
     - ``rst_n``
     - what happens
   * - A - 1
     - 0
     - everything held in reset
   * - A
     - 1
     - first synchronizer stage captures 1, ``reg_req`` and ``trig_sof``
       are ignored
   * - A + 1
     - 1
     - second stage rises and the logic leaves reset after this edge, the
       inputs are still ignored
   * - A + 2
     - 1
     - the read is taken, the trigger is accepted and the ADC word
       registered on this edge is word 0
   * - A + 3
     - 1
     - ``reg_ack`` rises and BUSY is set

In scan mode (``scan_mode`` = 1) the synchronizers are bypassed and every
reset follows ``rst_n`` directly.

Where requests meet
-------------------

X is the edge of an accepted trigger and R the edge that transfers its result.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration write whose ``reg_ack`` rises on an edge from X + 1 to R
     - It is acknowledged, nothing changes and WRITE_REFUSED is set. The frame
       keeps its configuration. This includes R when a trigger on R starts
       the next frame.
   * - configuration write taken on the trigger edge X (``reg_ack`` on X + 1)
     - It is refused as above, because the block refuses a configuration
       write in the cycle in which it accepts a trigger.
   * - configuration write whose ``reg_ack`` rises on the trigger edge X
     - It is applied, and the frame uses the new value.
   * - W1C write to STATUS during a frame
     - It is applied, since STATUS is not a configuration register.
   * - W1C write of a bit that is set again on the same edge
     - The bit stays set, so no event is lost.
   * - read during a frame
     - It is served. The cycle and peak registers show the frame's values as
       they are updated.
   * - trigger during a frame (edges X + 1 to R - 1)
     - It is ignored and TRIG_MISSED is set. The frame and its chip numbering
       go on unchanged, and the frame gives exactly one result.
   * - trigger on the edge that transfers the result
     - It is accepted as a new frame.
   * - result waiting on ``res_ready``
     - ``res_valid`` and ``res_data`` are held and BUSY stays set. Triggers are
       ignored with TRIG_MISSED, configuration writes are refused, and the
       history stays frozen.
   * - history read and the live capture write
     - They cannot meet. The first fine read comes after the last history
       write of the frame (the freeze), and the next write follows the next
       accepted trigger, which needs the result to have been taken.
   * - trigger while capture still writes the previous frame's history
     - A frame without a preamble reports its result as soon as the peak is
       known, and capture goes on to word F - 1 all the same (section History
       of the specification). A trigger accepted meanwhile restarts capture at
       word 0 of the new frame.
   * - accumulator replay read and accumulation write in one set
     - They cannot meet. A set is replayed only after its block's last write
       and finishes before the next-but-one block writes it. An RTL assertion
       checks this.
   * - slice configuration write and a slice command
     - They cannot meet. The last configuration write that a frame uses is
       applied on the trigger edge at the latest and reaches the slices
       within two edges, while the first command follows the first complete
       block, more than 1,200 cycles later.
   * - rotator and lag-sum unit on the slice SRAM
     - They cannot meet. The lag-sum unit works in the coarse phase and the
       rotator in the fine phase.
   * - responses of several slices in one cycle
     - The merge collects each slice's response on its own, so the order is
       free.

ADC
---

The ADC (``u_adc``, master ``rx_adc``) is a black box with the ports ``clk``,
``cfg[7:0]`` (input), ``dout[59:0]`` (output) and the four analog inputs. Its
word format is given in the specification (section Samples and chips) and its
timing in the specification (section Timing budgets). ``ADC_CONFIG`` drives
``cfg`` through a launch register in ``u_capture``. The testbench's model of
the ADC registers ``cfg`` on every edge and, on every edge, drives ``dout``
with the next word of the testbench's array when ``cfg[0]`` was 1 and with 0
otherwise.

Ports of siena_slice
--------------------

Every slice input except ``rst_n`` goes straight into a flop, and every
output comes straight from one. ``rst_n`` is the raw reset pin, taken through
the slice's own synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset pin, through the slice's ``reset_sync``
   * - ``bc_valid``
     - in
     - 1
     - broadcast word valid
   * - ``bc_data``
     - in
     - 120
     - five lanes, lane j in [24j+23:24j] with I in [24j+11:24j] and Q in
       [24j+23:24j+12], 12-bit signed
   * - ``bc_chip``
     - in
     - 9
     - chip position of lane 0, used in the slice only by an assertion that a
       coarse pass starts at chip 0
   * - ``bc_pass_start``
     - in
     - 1
     - first word of a pass
   * - ``bc_pass_end``
     - in
     - 1
     - last word of a pass
   * - ``bc_mode``
     - in
     - 1
     - 0 coarse, 1 fine
   * - ``bc_boundary``
     - in
     - 5
     - fine pass: one-hot lane at which a window starts
   * - ``cfg_select``
     - in
     - 1
     - the configuration write is for this slice
   * - ``cfg_write``
     - in
     - 1
     - configuration write, one cycle
   * - ``cfg_addr``
     - in
     - 8
     - configuration address
   * - ``cfg_wdata``
     - in
     - 32
     - configuration data
   * - ``cmd_valid``
     - in
     - 1
     - command, one cycle
   * - ``cmd_op``
     - in
     - 3
     - command code
   * - ``cmd_arg``
     - in
     - 32
     - command argument
   * - ``cand_valid``
     - out
     - 1
     - response, one cycle
   * - ``cand_lag``
     - out
     - 9
     - response lag
   * - ``cand_drift``
     - out
     - 16
     - response drift
   * - ``cand_mag``
     - out
     - 32
     - response magnitude or sum
   * - ``cand_busy``
     - out
     - 1
     - a command is being worked on
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, driven low in the RTL

Broadcast
~~~~~~~~~

The same broadcast word reaches the input registers of all four slices on the
same edge, five edges after its read address was registered. In the coarse
phase a pass is 102 words with ``bc_chip`` = 5t for word t, the accumulated
samples saturated to 12 bits, and ``bc_boundary`` = 0. In the fine phase a
pass is 4,877 words of raw samples sign-extended to 12 bits, and ``bc_chip`` is
the chip position of lane 0. A word with boundary lane j closes the running
window with lanes 0 to j - 1 (except on the pass's first word) and opens the
next window with lanes j to 4 (except on its last word). On the last word of a
fine pass, bit 4 marks the end of window 47. ``bc_boundary`` is 0 on a word in
which no window starts.

Slice configuration
~~~~~~~~~~~~~~~~~~~

A slice applies a write when ``cfg_write`` and ``cfg_select`` are both high.
The top raises ``cfg_select`` on all four slices for every write that it
forwards. Reset values equal those of the top registers.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - content
   * - 0x00 to 0x07
     - code words, as ``CODE0`` to ``CODE7``
   * - 0x08
     - search window, 0 to 507 as stored by the top
   * - 0x09
     - threshold ratio
   * - 0x0A
     - drift centre
   * - 0x0B
     - drift spacing

Other addresses are ignored.

Slice commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 16 28 50

   * - op
     - name
     - ``cmd_arg``
     - response
   * - 1
     - COARSE_BLOCK
     - [0] first block, [24:16] lag base 127s
     - none (the next P passes are this block's)
   * - 2
     - PEAK
     -
     - after the block's lag-sum updates: ``cand_lag`` = peak lag,
       ``cand_mag`` = its sum, ``cand_drift`` = 0
   * - 3
     - SET_PEAK
     - [8:0] global peak p
     - none
   * - 4
     - SEARCH
     - threshold thr
     - ``cand_lag`` = candidate and ``cand_mag`` = its sum, or 511 and 0 if
       there is none, with ``cand_drift`` = 0
   * - 5
     - FINE_FIRST
     - [8:0] chip of the first replayed word
     - at the end of the pass: lag, drift and magnitude, or lag 511 with
       drift and magnitude 0 if the slice has no candidate
   * - 6
     - FINE_NEXT
     - [8:0] as above
     - the same, with the stepped centre and halved spacing
   * - 0, 7
     -
     -
     - ignored

A command is taken on the edge that loads it into the slice's input register.
``cand_busy`` is high from the cycle after a command is taken until its work
ends, which for COARSE_BLOCK is when the block's last lag-sum update has been
written. SET_PEAK takes effect on the edge after it is taken and does not
raise ``cand_busy``.

The top sends a command only when all four ``cand_busy`` are low, as it
registers them, and at least 9 cycles after its previous command. It sends a
command with a response only after the previous response. The slice needs
these lead times, measured from the edge that takes the command to the edge
that loads the pass's first word into the input register:

.. list-table::
   :header-rows: 1

   * - command
     - the slice needs
     - the top gives
   * - COARSE_BLOCK
     - 8 cycles for E up to 16, 9 for E = 17 to 20, to fill the code window
       (checked by an assertion in the slice)
     - 14 cycles
   * - FINE_FIRST, FINE_NEXT
     - 160 cycles
     - 174 cycles

Because COARSE_BLOCK waits for ``cand_busy``, a slice must drop ``cand_busy``
within 81 cycles after the last word of a block's last pass enters its input
register. Otherwise the next block's passes start late (specification, section
Coarse schedule).
