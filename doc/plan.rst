SIENA-ACQ specification
=======================

SIENA-ACQ finds the preamble of an 802.15.4ab UWB frame in the samples of the
receive ADC and reports the first-path lag, its magnitude and the carrier drift
to the MAC. It is built in IHP SG13G2 and runs on one clock of 99.84 MHz
(10.016 ns, a fifth of the 499.2 MHz chip rate). The top level (``siena_acq``)
holds the RF team's ADC as a black box, the capture unit, a sample history of
six SRAMs, a symbol accumulator of ten SRAMs, the replay scheduler, the
candidate merge, the register port and the frame controller. Four identical
correlator slices (``siena_slice``) are hardened partitions and get their
samples from a 120-bit broadcast.

An acquisition has three phases. In the coarse phase we sum the preamble
symbol by symbol into short blocks and correlate each block against all 508
lags, adding the power of each lag over the blocks. In the search the largest
lag sum gives the peak, and each slice looks back from the peak for the
earliest lag that is still strong enough. In the fine phase we replay 48 stored
symbols and correlate four lags around that candidate coherently under four
carrier-drift hypotheses. The ports and registers are specified in the
SIENA-ACQ interface document, and the findings of the design review in the
Design review document.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - instance
     - function
   * - ``capture``
     - ``u_capture``
     - ADC capture register (next to the ADC), sample and chip counters,
       history write port, ADC configuration launch register
   * - ``history``
     - ``u_history``
     - six 1,024 x 64 single-port banks, written circularly
   * - ``symbol_accumulator``
     - ``u_accum``
     - two sets of five 256 x 32 two-port banks and three flip-flop words per
       set, read-modify-write by chip position
   * - ``replay_scheduler``
     - ``u_replay``
     - pass sequencing, source select and the broadcast pipeline
   * - ``candidate_merge``
     - ``u_merge``
     - global peak, threshold, first-path choice, result register
   * - ``register_port``
     - ``u_regs``
     - request/acknowledge port, registers, slice configuration writes,
       cycle counters
   * - ``acquisition_control``
     - ``u_control``
     - frame state machine from trigger to result
   * - ``siena_slice``
     - ``u_slice0`` to ``u_slice3``
     - E lag engines, code window, rotator, lag-sum unit and one
       256 x 32 single-port SRAM

Inside a slice the instances are ``u_code`` (``code_window``),
``gen_engine[e].u_engine`` (``lag_engine``), ``u_rotator``
(``symbol_rotator``), ``u_lag_sum`` (``lag_sum_unit``), ``u_control``
(``slice_control``), ``u_ram`` (``slice_ram``) and ``u_reset_sync``. Every
SRAM sits behind its wrapper (``history_ram``, ``accum_ram``, ``slice_ram``)
whose macro instance is ``u_sram``, with the BIST inputs tied off,
``A_DLY``/``B_DLY`` tied to 1 and the bit mask all ones. The package
``siena_pkg`` holds ``ENGINES`` (E), ``PASSES`` and ``BLOCK_SYMBOLS`` and the
other shared constants, and the slice takes ``ENGINES`` from it without an
override.

Signal processing
-----------------

Everything below is bit-exact. The reference model and the RTL must agree on
every value that reaches a port or a register.

Samples and chips
~~~~~~~~~~~~~~~~~

The ADC delivers one 60-bit word a cycle holding five complex samples. Lane j
(0 to 4) sits in bits [12j+11:12j], with I in bits [12j+5:12j] and Q in bits
[12j+11:12j+6], each a 6-bit two's complement number. Lane 0 is the earliest
sample.

The ADC word registered on the same edge as the ``trig_sof`` pulse is word 0.
Sample s = 5w + j is lane j of word w, its chip position is s mod 508 and its
symbol is s div 508. Every lag is therefore counted from the trigger.

The code has 127 entries c[m], each -1, 0 or +1, written over the register
port. The reference r[n], n = 0 to 507, is c[n/4] where n mod 4 = 0 and zero
elsewhere. The correlation of a 508-sample block x at lag L is

::

   y(L) = sum over q of x[q] * r[(q - L) mod 508],

so a path at lag L means that received chip q carries r[(q - L) mod 508]. All
lag arithmetic is modulo 508.

Coarse phase
~~~~~~~~~~~~

With E = ``ENGINES``, a slice needs P = ceil(127/E) passes to cover its lags,
and a block is B = P + 1 symbols long. N = ``COARSE_BLOCKS`` (1 to 15) blocks
are accumulated. Block k holds symbols kB to kB + B - 1, and accumulator set
k mod 2 collects A_k[q], the sum over the block's symbols of the sample at chip
q (I and Q in separate 16-bit fields). The first symbol of a block writes and
the later ones add.

Once block k is complete it is replayed P times to all slices. A pass is 102
words, and word t (0 to 101) carries chips 5t to 5t + 4 in lanes 0 to 4, with
zero in lanes 3 and 4 of word 101. The broadcast value of an accumulated sample
is sat12(A) = clamp(A, -2048, 2047).

In pass j (0 to P - 1), engine e of slice s holds lag L = 127s + jE + e. An
engine with jE + e >= 127 is masked and updates nothing. The engine forms the
20-bit signed sums yI and yQ of the correlation above, and the slice adds its
power term

::

   pw = (yI*yI + yQ*yQ) >> 8   (floor, unsigned, 32 bits)

into the lag sum S[L], a 32-bit unsigned word in the slice SRAM. Block 0 writes
S = pw and later blocks write S = min(2^32 - 1, S + pw).

Search
~~~~~~

Each slice reports its peak, the lag with the largest S (the lowest lag on a
tie). The merge takes the global peak p as the slice peak with the largest sum
(the lowest slice index on a tie), and peak_sum = S[p]. The frame has found a
preamble if peak_sum > ``PEAK_MIN``. Otherwise the result is reported at once
and no fine pass runs.

The threshold is thr = (peak_sum * RATIO) >> 8, where RATIO =
``THRESHOLD_RATIO`` (64 means 0.25). With W = ``SEARCH_WINDOW`` and the
distance d(L) = (p - L) mod 508, each slice reports, from its own 127 lags, the
lag with S[L] >= thr and d(L) <= W that has the largest d(L), or none. The
first-path slice is the one whose candidate has the largest d. The slice of p
always has a candidate (d = 0) because RATIO < 256.

For example, with W = 64 and the global peak at lag 20 in slice 0, a path
28 chips earlier sits at lag 500 in slice 3 with d = 28. Slice 3 reports 500
and wins, although 500 is the larger number.

Fine phase
~~~~~~~~~~

The fine pass replays history words F - 4877 to F - 1 (F is defined under
History below), 4,877 words at five samples a cycle without a stall. Replay
sample u = 5 * (word - (F - 4877)) + lane runs from 0 to 24,384, and window n
= u div 508 (n = 0 to 47) holds samples 508n to 508n + 507. Sample 24,384
(lane 4 of the last word) is in no window. All four lags share these windows,
and because the preamble repeats, each window's cyclic correlation equals a
whole symbol's.

A slice with a candidate c runs lags L_k = (c - 1 + k) mod 508 on engines 0 to
3 (k = 0 to 3), and its other engines are gated off. Engine k forms the window
sums, I and Q alike,

::

   sI(k,n) = sum over u in window n of xI[u] * r[(chip(u) - L_k) mod 508],

where chip(u) is the chip position of replay sample u.

There are four drift hypotheses h = 0 to 3 with

::

   step_h = (centre + (2h - 3) * spacing) mod 2^16.

The phase of window n is ph(h,n) = (n * step_h) mod 2^16 and the table index
is i = ph >> 8. The phasor is C[i] = round(511 cos(2 pi i / 256)) and S[i] =
round(511 sin(2 pi i / 256)), rounded to the nearest integer (no entry falls
on a half). The rotated sum

::

   rI = sI*C - sQ*S,   rQ = sI*S + sQ*C

is added into the 32-bit two's complement accumulator a(k,h), which starts at
zero, for n = 0 to 47. After the last window the slice forms

::

   Pw(k,h) = min(2^32 - 1, (aI >>> 12)^2 + (aQ >>> 12)^2)

with an arithmetic shift. It scans h = 0 to 3 (outer) and k = 0 to 3 (inner),
keeping the first strictly larger Pw, which gives h* and Pmax. With thr_f =
(Pmax * RATIO) >> 8, k_r is the lowest k with Pw(k,h*) >= thr_f. The slice
result is lag L_k_r, drift step_h* (16 bits) and magnitude Pw(k_r,h*).

Note that the fine threshold compares power, as the coarse search does, so the
ratio means the same thing in both phases. A skirt at lag 199 with 0.4 of the
amplitude of a path at lag 200 has 0.16 of its power, and at a ratio of 0.25
the fine pass keeps lag 200. An amplitude rule would pick 199, one chip early.

``FINE_PASSES`` (1 to 4) passes run over the same words. Pass 0 uses centre =
``DRIFT_CENTRE`` and spacing = ``DRIFT_SPACING``. After each pass the slice
sets centre = step_h* and spacing = spacing >> 1 (16-bit logical shift) for the
next one, and keeps its candidate. The last pass gives the result.

Result
~~~~~~

If a preamble was found, the result is the first-path slice's result from the
last fine pass, with found = 1. If not, found = 0, lag = 0, drift = 0 and the
magnitude is peak_sum. One result is reported per accepted trigger. The field
layout is in the interface document (section Result port).

Schedule and sizes
------------------

Coarse schedule
~~~~~~~~~~~~~~~

A symbol lasts 508/5 = 101.6 cycles and a pass 102 cycles. The P passes of
block k run while block k + 1 accumulates in the other set, and they must end
before block k + 2 starts writing their own set. With B = P + 1 the replay
needs 102P cycles out of about 101.6(P + 1), so close to one symbol is left
over at every engine count.

The slack column counts the words from the last sample of block k to the first
sample of block k + 2, floor((508B + 1)/5), less the 102P words of replay.
The design is built with E = 12, the first row (section Floorplan gives the
reason). The architecture planned with 16, and every engine count in the table
is still accepted.

.. list-table::
   :header-rows: 1

   * - E
     - P
     - B
     - block (cycles)
     - replay (cycles)
     - slack (cycles)
     - masked engine slots
     - lag-sum accesses per pass
   * - 12
     - 11
     - 12
     - 1219.2
     - 1122
     - 97
     - 5
     - 24
   * - 13
     - 10
     - 11
     - 1117.6
     - 1020
     - 97
     - 3
     - 26
   * - 14
     - 10
     - 11
     - 1117.6
     - 1020
     - 97
     - 13
     - 28
   * - 15
     - 9
     - 10
     - 1016.0
     - 918
     - 98
     - 8
     - 30
   * - 16
     - 8
     - 9
     - 914.4
     - 816
     - 98
     - 1
     - 32
   * - 17
     - 8
     - 9
     - 914.4
     - 816
     - 98
     - 9
     - 34
   * - 18
     - 8
     - 9
     - 914.4
     - 816
     - 98
     - 17
     - 36
   * - 19
     - 7
     - 8
     - 812.8
     - 714
     - 99
     - 6
     - 38
   * - 20
     - 7
     - 8
     - 812.8
     - 714
     - 99
     - 13
     - 40

When block k is marked complete on edge b (section Symbol accumulator), the
frame controller sends ``COARSE_BLOCK`` on edge b + 2, the replay scheduler
registers the first read address of the block's first pass on edge b + 12, and
the P passes follow back to back. The earliest start would be edge b + 1, and
the slack less two edges (95 cycles at E = 12) is the most the start may lag
behind it before block k + 2 writes into a set that is still being replayed
(see Protocol models below). At b + 12 the last replay read of a set comes
85 edges before the next write into it. The command waits until every
slice has dropped ``cand_busy`` for the previous block, which the slices do
26 cycles after that block's last word reaches them, well within the limit
given in the interface document (section Slice commands).

Fine pass
~~~~~~~~~

48 symbols are 24,384 samples, or 4,876.8 words, so a fine pass replays 4,877
words and lane 4 of the last word is unused. Window n starts at replay word
floor(508n/5) and lane 508n mod 5, so consecutive windows end 101 or 102 words
apart and four of every five boundaries fall inside a word. The broadcast
marks the boundary lane (``bc_boundary``), and each engine adds the lanes
before it to the closing window and the rest to the next one. The boundary
pattern is the same in every pass, because u counts from the first replayed
word.

History
~~~~~~~

The history holds 6,144 words (60.5 symbols) in six RM_IHPSG13_1P_1024x64
banks, at address w mod 6144 for word w (bank = address div 1024, 60 of the 64
bits used). Capture writes one word a cycle from the trigger on, for words 0 to
F - 1, where

::

   F = max(4877, ceil(N * B * 508 / 5)),

and then writes nothing more until the next accepted trigger. We call this the
freeze. The second term is the end of the last coarse block, so the replay
covers the last 48 symbols of the coarse blocks when they are longer than 48
symbols, and the first 48 symbols otherwise. Since nothing is written after the
freeze, every fine pass replays exactly the same words F - 4877 to F - 1.

Two examples at E = 12: with N = 4 the coarse blocks end after 48 symbols
(4,876.8 words), so F = 4,877 and the replay is words 0 to 4,876, starting at
chip 0. With N = 15 they end after 180 symbols, so F = 18,288, the history has
wrapped almost three times, and the replay is words 13,411 to 18,287, starting
at chip 507. When F > 4,877, 5F exceeds 508NB by 0 to 4 samples, and
5 x 4,877 = 48 x 508 + 1, so the first replayed chip is 507, 0, 1, 2 or 3. It
is 0 when F = 4,877.

The frame controller sends the fine command only after the freeze, so the
first fine read address is registered 171 edges after the write of word F - 1
at the earliest (the command's lead time, interface document, section Slice
commands). A history bank is therefore never read and written in one cycle,
and the live write is never delayed. The read stall of the architecture is not
built. Should a read and a write meet in one bank, the write would win, and an
assertion checks that they never do. The replay needs only 4,877 of the 6,144
words, and because the reader never runs beside the writer, the spare 1,267
words are not needed to keep them in different banks.

The fine pass thus waits for the freeze as well as for the search. At E = 12
the freeze decides only for N = 1 and 2, where a frame takes 10,087 cycles.
From N = 3 on the search ends later (10,213 cycles at N = 3), and each further
block adds about 1,219 cycles. Capture goes on to word F - 1 even when no
preamble is found and the result is already out, and a new trigger restarts it
at word 0.

Without the freeze the capture writer would go on during the fine passes and
overwrite the oldest replayed word 1,267 words after word F - 1, so a later
pass would replay samples from beyond the preamble. In the first frame of the
``phases`` run (a 64-symbol preamble that ends at word 6,503, N = 5, two fine
passes) the second pass starts about 6,700 cycles after the freeze, by which
time every replayed word would have been overwritten. The history model below
shows the same fault.

Symbol accumulator
~~~~~~~~~~~~~~~~~~

Each set has five RM_IHPSG13_2P_256x32 banks. Chip q < 505 lives in bank
q mod 5 at address q div 5, and chips 505 to 507 live in three flip-flop words
per set. A bank word is {Q[15:0], I[15:0]}. A word of five consecutive chips
touches each bank at most once. At a symbol wrap a word holds chips of two
symbols (for example 505, 506, 507, 0, 1), and keeping chips 505 to 507 in
flip-flops means that such a word never asks one bank for two accesses. At a
block boundary the same word also splits between the two sets by lane, and
each lane follows the set of its own block.

The update is a read-modify-write over four edges. The address is
registered, the bank is read on the next edge, the read data is registered in
the set's register row on the edge after that, and the sum is registered on
the third edge and written into the bank on the fourth. A chip comes back only
one symbol later (101 or 102 words), far beyond the three edges between read
and write, so a read never sees a word whose update is still in flight. The
first symbol of a block writes without reading. The macro has no conflict
handling for a read and a write of one word on one edge, and the schedule
never produces one. The flip-flop words take their sum on the third edge, one
edge before the bank lanes of the same word are written. The block is marked
complete on the edge after its chip 507 is written, which is the edge that
writes the bank lanes of that word, so every write of the block has landed by
then.

Each set has its own adders, which take the set's own register row, so a set's
datapath stays beside its own stack of banks. The first layout had one adder
row shared by both sets, and its row and write wires crossed the centre column
(run record *Top congestion*). The replay of a completed set uses the read
ports and the register row of that set only, and the set that accumulates uses
its own. Replay reads follow the
broadcast stage count below, so accumulated and stored samples reach the
slices on the same edge after their read address.

Slice SRAM and its port budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one RM_IHPSG13_1P_256x32 (single port). Addresses 0 to 126 hold
the lag sums and 128 to 159 the fine accumulators, hypothesis (k,h) I at
128 + 8k + 2h and Q at the next address.

In the coarse phase the lag-sum unit updates the E lag sums of a pass after
the pass (a read and a write each, or a write alone in block 0), which is 2E
accesses, at most 40, while the next pass runs for 102 cycles. The engines
hold their sums for it in the meantime, and the unit squares I and Q in turn,
two cycles a lag. It tracks the peak of each block as it writes the sums, so
``PEAK`` needs no scan, and ``SEARCH`` reads the 127 sums once.

In the fine phase the rotator takes the four held window sums at each window
end, applies four phasors to each and updates the 16 accumulators, reading and
writing I and Q of each, which makes 64 accesses. It has one multiplier, so a
rotation takes five cycles and a window 84, while window ends are never less
than 101 cycles apart. In the first window the rotator adds to zero instead of
the value it reads. After the last window the lag-sum unit reads the 32 words
to find the best hypothesis, then the eight words of that hypothesis again to
apply the threshold. The two phases never overlap, so the lag-sum unit and the
rotator never compete for the port.

Broadcast pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - stage
     - place
   * - 0
     - read address register
     - replay scheduler
   * - 1
     - SRAM clocked
     - history or accumulator bank
   * - 2
     - read data register row
     - along the bank's pin edge
   * - 3
     - source select, central broadcast register
     - main channel, centre
   * - 4
     - wing register, one per half
     - main channel, middle of each half
   * - 5
     - slice input register
     - each slice

The same word reaches all four slice input registers on edge 5. Assertions
in the replay scheduler check that a word registered on edge 0 is in both wing
registers on edge 4 with its tags, and each wing drives its two slices'
input registers directly. The tightest stage is the one after the
history SRAM. The bank's clock-to-output at the slow corner is 7.27 to
7.41 ns, depending on clock slew and load. Derated by 5% this is 7.78 ns, and
with 0.3 ns of uncertainty and about 0.19 ns of flop setup, 10.016 ns leaves
about 1.7 ns for the wire from the bank's pins to its register row and for the
clock skew between the two. Nothing else may sit on that path, so the row is
placed along the pin edge and clocked with the bank. The accumulator banks'
5.25 to 5.45 ns leaves about 3.8 ns. The later stages each span at most a
quarter of the strip.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack, slow corner
   * - bank to register row (history)
     - +0.273 ns
   * - register row to central register
     - +1.968 ns
   * - central register to wing register
     - +4.232 ns
   * - wing register to slice input
     - +4.382 ns

The slacks are flat, with both levels' netlists and sign-off's extraction,
in func (``scripts/broadcast_stages.tcl``, run ``top-tall-diodes-own-2``, on
the layouts signed off as ``top-tall-diodes-signoff-2`` and
``slice-signoff-8``).

Widths and the full-scale case
------------------------------

The design review found that the lag sums wrapped at full scale (finding DR5).
We work the worst case here: E = 12 (B = 12, the longest block and the
design's value), N = 15, a code with all 127 entries nonzero and an input
clipped at full scale that matches it on every code chip.

A 6-bit sample is at most 32 in magnitude, so an accumulated chip is at most
12 x 32 = 384. That fits the 16-bit field with room to spare, and sat12 is
never reached. The engine sum is then at most 127 x 384 = 48,768 for I and Q
alike, which gives

::

   pw = (2 x 48,768^2) >> 8 = 18,580,608

per block, and after 15 blocks S = 278,709,120. That is 6.5% of 2^32 - 1 =
4,294,967,295, so the lag sums never saturate with this ADC. The saturating
add stays all the same, so that a lag sum can never wrap. The ``full_scale``
run drives I and Q to 31 or -32 in step with the 64 nonzero chips of its code
and reaches 68,856,750 after 15 blocks, 1.6% of full scale.

The fine path is bounded the same way. A window sum is at most 127 x 32 =
4,064, and the magnitudes of C and S add up to at most 722 (361 + 361 at
45 degrees), so a rotated term is at most 2,934,208 and 48 windows reach
140,841,984, well inside a 32-bit signed accumulator. After the shift by 12
each component is at most 34,386 in magnitude, so Pw is at most 2,364,793,992
and the clamp at 2^32 - 1 is never reached either.

Note that sat12, the lag-sum clamp and the fine power clamp therefore cannot
be reached with any legal setting, so no testbench run exercises them.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - quantity
     - worst case
     - bits needed
     - bits used
   * - ADC sample
     - -32 to 31
     - 6
     - 6
   * - accumulated chip (B <= 12)
     - 384
     - 10 signed
     - 16 (half an SRAM word)
   * - coarse engine sum
     - 48,768
     - 17 signed
     - 20
   * - engine sum for any 12-bit bus
     - 127 x 2,048 = 260,096
     - 19 signed
     - 20
   * - power term per block
     - 18,580,608
     - 25
     - 32
   * - lag sum after 15 blocks
     - 278,709,120
     - 29
     - 32, saturating
   * - fine window sum
     - 4,064
     - 13 signed
     - 20 (engine)
   * - fine accumulator after 48 windows
     - 140,841,984
     - 29 signed
     - 32
   * - fine power
     - 2,364,793,992
     - 32
     - 32

The engines keep 20 bits, so not even a full-scale 12-bit bus can overflow
them.

Floorplan
---------

The outline is a strip of about 5:1 with its long edges north and south,
between the RF front end (south) and the MAC and CPU subsystem (north). The
clock, result port, register port, trigger and scan pins sit at the centre of
the north edge. The south edge carries only the ADC's analog inputs and its
VDDA and VSSA pins, next to the ADC.

.. list-table::
   :header-rows: 1

   * - object
     - size (um)
     - count
   * - history bank, RM_IHPSG13_1P_1024x64
     - 784.48 x 336.46
     - 6
   * - accumulator bank, RM_IHPSG13_2P_256x32
     - 702.83 x 136.97
     - 10
   * - slice SRAM, RM_IHPSG13_1P_256x32
     - 416.64 x 118.78
     - 1 per slice
   * - ADC, with its 20 um keep-out
     - 420 x 260 (460 x 280)
     - 1

From south to north there are three rows.

- South row: the three west history banks, the ADC, the three east history
  banks. The banks are flipped so that their pins face north. The row is at
  least 6 x 784.48 + 460 = 5,167 um long before halos. The ADC sits at
  mid-length against the south edge with its 20 um placement keep-out and a
  routing obstruction on every layer, its analog and supply pins facing south
  and its digital pins facing north.
- Main channel: the history read rows along the banks' pin edges, the capture
  and accumulator datapaths above the ADC, and the broadcast, history write
  and read buses (also on Metal5 over the banks), with the wing registers at
  the middle of each half.
- North row: two slices, the centre column, two slices. The slices of a pair
  are separated by a plain channel of at most 25 um, and their broadcast pins
  face the main channel. The centre column holds the two accumulator sets as
  two stacks of five banks, facing in pairs across shared pin channels, with
  40 um halos and a vertical channel of about 100 um between the stacks for
  the north-edge pins, the clock root, the register port and the merge. This
  makes it 2 x 702.83 + 4 x 40 + 100 = 1,666 um wide, and each stack is at
  least 5 x 136.97 = 685 um tall before its channels. The pin channels carry
  rows up to 7.56 um from each pin edge, so every bank's row and write
  registers and its adders are placed in front of its own pins.

Utilization is the standard-cell area over the area left for standard cells,
which is the core less the macros and their halos, the slices and the ADC
keep-out. The targets are 52% in a slice and 50% at the top. The outline is
fixed at RTL freeze from the first synthesis, in this order:

1. The first synthesis counts cells at both levels and ``ENGINES`` is set to
   bring the slice nearest 17,000 cells.
2. A slice's area is its cell area / 0.52 plus its SRAM with halo, shaped to
   the height of the north row.
3. The north row is the four slices, the centre column and the two plain
   channels. The south row is fixed by the macros. The longer row sets the
   length.
4. The main channel's height is chosen so that the top's free area is twice
   its cell area, and the aspect ratio is checked against 5:1.

A first Yosys count of the slice gives the cell counts below. E = 12 comes
nearest the estimate, 171 cells above it, so ``ENGINES`` is 12.

.. list-table::
   :header-rows: 1

   * - E
     - slice cells
   * - 12
     - 17,171
   * - 13
     - 17,867
   * - 16
     - 19,294
   * - 20
     - 21,599

The synthesis and floorplan runs give the figures below.

The RTL is frozen at commit 071b584, the commit of the per-set accumulator
adders. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - The slices' scan inputs are wired as the layout's chains run: port
       ``scan_in[k]`` into slice k div 2, through two of its chains. Before,
       ``scan_in[3:0]`` fed slice 0 and slice 0 fed slice 1.
     - Sign-off's equiv and rtl checks on the first routed top (run
       ``top-tall-signoff-1``) found 16 of 5,713 macro inputs different from
       the netlist and the RTL, all of them the slices' ``scan_in`` pins,
       which the flow had rewired.
   * - The two broadcast checks in ``replay_scheduler`` that compare a wing
       register with the word issued four edges before hold only from the
       fourth edge after a reset. A four-flop line that the same asynchronous
       reset clears counts those edges. The line and the checks are left out
       of synthesis, and the synthesized netlist is unchanged.
     - In the bench run ``reset`` the first check failed on edge A + 2 after a
       reset that spans one rising edge or none, in a coarse replay and in a
       fine pass. ``$past`` samples on every edge, in reset or not, so the
       check compared the cleared wing with the word issued before the reset.
       In scan mode a reset between two edges is seen on no edge at all.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slice cell count
     - 23,709 in synthesis, 22,080 without ABC's buffers (``slice-synth``)
   * - top cell count (own cells)
     - 18,747 in synthesis, 17,390 without ABC's buffers (``top-synth-2``)
   * - slice outline
     - die 874.56 x 933.66 um, core 859.20 x 918.54 um
   * - block outline at 50%
     - die 5,223.84 x 1,364.58 um, core 5,208.48 x 1,349.46 um, main channel
       71.82 um (aspect 3.8:1)
   * - block outline as routed (variant ``tall``, 26%)
     - die 5,223.84 x 1,489.32 um, core 5,208.48 x 1,474.20 um, main channel
       196.56 um (aspect 3.5:1)
   * - utilization, slice
     - 52.0% starting, 54.9% placed
   * - utilization, top (variant ``tall``)
     - 26.0% starting, 29.6% placed

The run names are those of ``runs/runs.csv``. The top at 50% does not route,
so the block is built as the variant ``tall`` (run record *Top congestion*).

The strip is 3.8:1 at 50% and 3.5:1 as built, against the 5:1 of the
requirements. Both macro rows have fixed sizes, and only the main channel
between them follows the utilization. The sizes below come from
``flow/top/layout.tcl`` and ``flow/tcl/geometry.tcl`` with the masters' LEF
sizes, and they agree with the floorplan log of ``tall`` (south row
5,207.20 um, north row 5,204.22 um).

.. list-table:: Outline of the top
   :header-rows: 1
   :widths: 22 58 20

   * - dimension
     - made of
     - um
   * - north row height
     - one accumulator stack: five banks of 136.97 um, two 3.78 um gaps
       between bank backs, two shared pin channels of two 40 um halos and a
       40 um halo at each end (932.41 um), rounded up to whole rows
     - 933.66
   * - slice width
     - 377,364 um² of cells at 52% plus the SRAM with its 20 um halo
       (63,372 um²) over a core of 918.54 um, plus the margins
     - 874.56
   * - north row length
     - four slices, two 20.16 um channels and the centre column (two banks
       of 702.83 um, four 40 um halos, the 100 um vertical channel)
     - 5,204.22
   * - south row length
     - six history banks of 784.48 um, four 10.08 um gaps and the ADC
       (420 um) with its 20 um keep-out on each side
     - 5,207.20
   * - south row height
     - a history bank (336.46 um) and its 3.78 um halo on the pin side (the
       ADC with its keep-out is 280.82 um)
     - 340.24
   * - core width
     - the longer row and two sites
     - 5,208.48

The slices are made as tall as the accumulator stacks so that the north row
is one band, and at 52% that makes each 874.56 um wide. The north row then
comes within 3 um of the south row, so the history banks with the ADC and
the slices with the accumulator column set the same length.

The two rows alone take 340.24 + 933.66 = 1,273.90 um of the core's height.
A 5:1 die 5,223.84 um long would be 1,044.77 um tall, a core of 1,029.65 um, so
the macro rows exceed it by 244 um before there is any main channel. Even
with no channel at all the die would be 4.05:1. At 50% the channel is
75.56 um (71.82 um rounded up to whole rows), which gives a die height of
1,364.58 um and 3.8:1. The variant ``tall`` has 200.30 um (196.56 um
rounded), 1,489.32 um and 3.5:1. To reach 5:1 the strip would have to be
6,823 um long at the 50% height, 1,600 um more than either row needs, or
the north row would have to be lower than 659 um (the 5:1 core less the
history row and a channel of eight rows), which two stacks of five
accumulator banks with their pin channels cannot be.

Routing layers are Metal1 to Metal5 for signals inside a slice, with its grid
on Metal5 and TopMetal1. The top routes signals up to TopMetal1 with its grid
on TopMetal1 and TopMetal2. Nothing is routed over the ADC.

Clocking, reset and scan
------------------------

There is one clock, ``clk``, and no asynchronous clock. The tree starts at the
north-centre pin, runs a trunk along each half and branches to the history
banks, the slices' clock pins (their internal latency taken from their views)
and the channel logic. The ADC's clock pin and the capture flops hang on one
local branch, because the ADC's 0.9 ns minimum output delay at the fast corner
leaves little room for skew. Each SRAM clock pin is fed ahead of the registers
that drive its inputs, to cover the SRAM's hold time at the fast corner. The
clock budget below gives the figures.

Two modes are timed: functional (``scan_en`` = 0, ``scan_mode`` = 0,
10.016 ns) and scan shift (both 1, 40 ns). Reset ``rst_n`` is asserted low and
asynchronously, and it is released through ``reset_sync``, two flops whose
output is bypassed by ``rst_n`` when ``scan_mode`` is 1. The top has one
``reset_sync`` and each slice has its own on its ``rst_n`` input, which the top
drives from the raw pin. The synchronizers' flops stay off the scan chains, so
a shifted pattern can never clear a chain. Every other flop has an
asynchronous active-low reset from a synchronizer.

Each slice has four scan chains. At the top they are joined with the top's own
segments into eight chains at ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced
within 10%. The RTL joins the slices into the chains, and the flow adds the
top's flops. Chain k (0 to 7) enters at ``scan_in[k]`` and runs through chains
2(k mod 2) and 2(k mod 2) + 1 of slice k div 2, as the RTL wires them. The flow
then stitches the top's flops from the k-th eighth of the strip, west to east
and by location, behind the second slice chain, up to ``scan_out[k]``, which
the RTL drives low. A slice's four chains are cut west to east in equal
lengths. Clock gates (``clock_gate`` around sg13g2_slgcp_1, test enable from
``scan_en``) stop the idle engines, the idle accumulator set's datapath, the
rotator outside the fine phase and the history read rows outside replay.

In shift, ``scan_en`` has to reach every scan flop and clock gate of the top
(3,702 flops and 10 gates) and the four slices' pins within one shift period.
The SDC gives the outside 10 ns of the 40 ns, so the tree and the flops' setup
share 30 ns. A buffer tree with the Liberty's fanout of 8 reaches 4,096 sinks in
four levels, about 0.3 ns each at the slow corner, and its longest branch runs
half the strip (2.6 mm), about 2 ns more in wire, so the tree needs some 3 ns of
the 30. It is built by the placement stage's ``repair_design``, which sees
``scan_en`` free. The later stages repair in func, where ``scan_en`` is held at
0 and its paths are not timed, so they neither repair it at the func period
nor take the tree apart. The shift mode of the sign-off run times it at 40 ns.

Clock budget
~~~~~~~~~~~~

The budget says where the tree must deliver the clock on the routed top. It
is set at the slow corner in late arrivals of the rising edge, with the 5%
derate and extracted wires, and M is the mean arrival at the top's own 3,702
registers. ``scripts/clock_report.tcl`` holds the routed top to it and fails
on any group outside it (``make check-clock``), and the figures in its budget
are those of the table. On a routed layout the tree runs at about 0.45 of its
slow delay at the fast corner (M is 1.742 ns against 3.910 ns on ``tall_e``),
and the last column gives the budget at that scale. The script prints the
fast corner, the slice's own tree and the ADC's branch without judging them,
because flat timing judges every hold path and the ADC's interface, and the
slice's sign-off run covers its tree.

.. list-table::
   :header-rows: 1
   :widths: 20 32 28 20

   * - group
     - sinks
     - slow corner
     - fast corner
   * - top registers
     - every flop of the top
     - 3.2 to 4.0 ns, skew at most 0.3 ns
     - 1.45 to 1.8 ns, skew 0.135 ns
   * - input port registers
     - flops that capture from an input pin
     - at most 0.45 ns after M
     - 0.2 ns
   * - output port registers
     - flops that launch to an output pin
     - at most 0.45 ns before M
     - 0.2 ns
   * - SRAM clock pins
     - ``A_CLK`` of the six history banks, ``A_CLK`` and ``B_CLK`` of the
       ten accumulator banks
     - 0.6 to 1.0 ns ahead of every flop that drives the address, data or
       enables of the same port
     - 0.27 to 0.45 ns
   * - slice clock pins
     - ``clk`` of the four slices
     - pin arrival plus 1.548 ns within 0.3 ns of M
     - pin arrival plus 0.708 ns within 0.135 ns of M

The skew of the registers is set by the shortest paths between them. At the
fast corner a scan flop (sg13g2_sdfrbp_1) drives Q 0.16 ns after its clock at
a light load, and one gate adds about 0.04 ns, which is 0.19 ns after the 5%
early derate. Its hold time there is about zero at the tree's edges, so with
0.05 ns of uncertainty 0.14 ns is left for skew before hold repair has to add
a delay cell. That is 0.3 ns at the slow corner. Paths with no gate at all
(scan neighbours, copies of a word) stay within one leaf, where the skew is a
few picoseconds. The low end of the window comes from the slices. Their own
trees take 1.548 ns, and the top's tree has reached no slice pin before
1.68 ns (slice 1, at the tree stage and on ``tall_e``), so top registers
clocked before 3.2 ns would leave the slices late. The high end comes from
the derates. Two registers whose clocks part near the root lose a tenth of
the insertion to them (5% late against 5% early), and we accept at most
0.4 ns of that, which gives 4.0 ns.

The port budgets count from M, with a minimum delay of zero. At the fast
corner on ``tall_e`` the shortest input path takes about 0.25 ns from the pin
to its register (driver, input buffer and wire), and the shortest output path
about 0.23 ns from the register's clock to the pin. Less 0.05 ns of hold
uncertainty, an input register may trail M, or an output register lead it, by
0.2 ns, which is 0.45 ns at the slow corner. In the other direction they have
over 4 ns of setup room (10.016 - 0.3 - 4.0 ns, or 5.0 ns at the result port,
against paths under 1 ns), so the register window bounds them there. Note
that the sign-off command also holds every port register within 0.5 ns of
the mean, either way, as its own bar.

The SRAMs' fast view asks for about 0.38 ns of hold on data at the tree's
edges (0.31 ns on address, 0.48 ns at the sharpest edges), and a register in
front of the pins gets its data there about 0.16 ns after its clock. With
0.05 ns of uncertainty that is 0.27 ns short, so each SRAM clock must lead the
registers that drive its port by 0.27 ns at the fast corner, or 0.6 ns at
slow. Otherwise every such input needs a delay cell, and nearly all of the 730
hold misses that the flow's own extraction found after the ECO were SRAM
inputs (run record *Top closure*).
The lead comes out of the cycle into the SRAM, where the SRAM's setup at slow
is about zero on the enables and -0.2 to -1.0 ns on address and data. The
longest of these paths, the replay's read address and enables to the far
accumulator banks and the capture's write controls to the outer history
banks, cross at most 2,600 um. We cap the lead at 1.0 ns, which leaves them
8.7 ns. The read side only gains, since the SRAM's output then starts earlier
than the row that takes it (the history's read stage had 1.7 ns for wire and
skew, section Broadcast pipeline).

The view of a slice gives its own tree as 1.313 to 1.783 ns at the slow corner
(0.602 to 0.813 ns at fast). The tree stage feeds each slice pin so that its
arrival plus the mean of the two, 1.548 ns, meets M, and the budget holds it
to the same figure. A slice's boundary paths run from register to register
like the top's own, and its budgets split the 9.716 ns after uncertainty into
6.0 ns outside and 3.7 ns inside, with 16 ps left over. A slice whose
registers sit d away from M moves d from one side of that split to the other,
so we hold d to the register skew, 0.3 ns, and the top keeps that much in hand
on its wing and merge paths. The spread inside the slice is judged at its own
level.

On the routed ``tall_e`` 30 of the 33 groups are over (run record *Clock
budget*). Its registers spread over 3.21 to 5.42 ns, and 280 of the 313 after
4.2 ns are read rows of the history and the accumulator behind their clock
gates. No SRAM clock pin is inside its lead. History bank 1 comes closest
(0.53 to 0.77 ns), bank 4 leads by up to 1.41 ns, and the other 24 pins lead
their registers by 0.36 ns at most or trail them. Slices 1 and 3 sit 0.66 and
0.43 ns early. The tree stage does not aim at the SRAM lead yet, since it
feeds each SRAM one level above its nearest register leaf.

Clock gates
~~~~~~~~~~~

The clock gates are the block's power intent. In functional mode a gate
passes the clock on an edge only when the registers behind it have something
to take on that edge. Between frames, when no register write arrives either,
every gate stays closed. In shift ``scan_en`` opens every gate on every edge. The slice
control, the lag-sum unit, the slice input registers and the top's control,
capture and replay logic run on the free clock.

In a slice, edges are counted from the edge that loads a command or a word
into the slice's input register: c for a command and t for a word. A word that
the slice takes is a coarse word while a block is in progress or a fine word
while the slice, having a candidate, runs a fine pass. Engine e holds a lag in
coarse pass j when jE + e < 127 (section Coarse phase).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - gate (in ``siena_slice``)
     - registers
     - clocked on
   * - ``u_code.gen_word[w].u_clock_gate``, w = 0 to 7
     - the code table entries of word w (16, or 15 in word 7)
     - the edge after a write of code word w (``cfg_addr`` w) is loaded into
       the input register
   * - ``u_code.u_window_gate``
     - the code window and its phase
     - t + 1 after every word that the slice takes, except a pass's last
       word; t + 1 after the last word of a coarse pass that is not the
       block's last (the jump); c + 5 to c + 8 after ``COARSE_BLOCK``, and
       after a fine command when the slice has a candidate (the fill, four
       edges at E = 12)
   * - ``gen_engine[e].u_engine.u_clock_gate``
     - the engine's input stage: its copies of step, restart and close, and
       the registered word terms
     - every edge from c + 4 after ``COARSE_BLOCK`` to t + 4 after the last
       word of the last pass in which the engine holds a lag. Engines 0 to 3
       likewise from c + 4 after a fine command to t + 4 after the pass's last
       word, when the slice has a candidate.
   * - ``gen_engine[e].u_engine.u_total_gate``
     - the running totals, I and Q
     - every edge on which the input stage is clocked while it holds a word
       that the slice took, which is t + 2 for word t
   * - ``gen_engine[e].u_engine.u_hold_gate``
     - the hold register
     - as the running total, when that word closes a window: the last word
       of a coarse pass, or a fine word with a boundary lane other than the
       pass's first word
   * - ``u_rotator.u_clock_gate``
     - every register of the rotator
     - every edge from c + 2 after a fine command to the edge that registers
       the slice's answer (``cand_valid``), and one edge more when the answer
       carries a lag, for the drift update

At the top, a read row is clocked only on the edge after its own SRAM was read,
and an accumulator set's write stage only while the set accumulates.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - gate (in ``siena_acq``)
     - registers
     - clocked on
   * - ``u_history.gen_bank[i].u_row_gate``, i = 0 to 5
     - the 60-bit read row of bank i
     - the edge after bank i is read, which happens only in a fine pass
   * - ``u_accum.gen_set[s].u_row_gate``, s = 0, 1
     - the set's register row, five 32-bit words
     - the edge after a read of set s: a read-modify-write read of one of its
       banks, a replay read of a bank word, or the replay of word 101 from its
       flip-flop words
   * - ``u_accum.gen_set[s].u_write_gate``
     - the write valid, address and data of the five banks, and the
       flip-flop words of chips 505 to 507
     - the edge that registers the sum of a lane of set s (the third edge of
       its update, section Symbol accumulator), and the edge after it, which
       drops the bank writes

The RTL clocks more than the function needs in four places, and we have left
it so:

- An engine's input stage starts on c + 4, while the first word of a coarse
  block is loaded on c + 14 and that of a fine pass on c + 174 (the lead times
  that the top gives). It also runs to t + 4, where t + 2 would do, because
  the running total and the hold take the last word on t + 2 and the stage
  takes the slot after it on the same edge.
- An engine that has no lag in a block's last pass (engines 7 to 11 at
  E = 12) takes the first three words of that pass into its input stage on
  those two extra edges and on t + 2, so its running total is clocked twice
  with words it does not use. The stage keeps the last of them, and the total
  is clocked once more on c + 4 of the next block. The total restarts on the
  first word of every pass, so none of this reaches a lag sum.
- The rotator is clocked through the whole fine command: the 174-cycle lead,
  the idle part of every window (its rotations take 84 of the 101 or 102
  cycles) and the lag-sum unit's selection after the last window. A slice
  without a candidate clocks its rotator for the whole pass, although the
  rotator has nothing to do.
- An accumulator set's write stage clocks all five bank lanes and the three
  flip-flop words whenever any lane of the set takes a sum. The flip-flop
  words keep their own load enables.

The sign-off bench can't check this table. It sees only the ports and must
not reach inside the design, and a gate that passes more pulses than the table
asks for changes no port. ``tb/clock_gates.sh`` checks the table on the RTL
instead. It builds the bench with monitors bound into ``siena_slice``,
``history`` and ``symbol_accumulator`` (``tb/clock_gate_tb.sv``), runs all
twelve bench runs, and fails on any edge where a gate passes a pulse that the
table does not ask for or misses one that it does (run record *Top mutants and
the clock gates*).

Power
-----

The static IR drop allowed is 3% per rail, and since the drops of the two
levels add, it is split 1.5% at the top and 1.5% inside a slice (18 mV each at
1.2 V). A slice's grid is on Metal5 and TopMetal1 with its supply pins on
TopMetal1. The top's grid is on TopMetal1 and TopMetal2, with Metal5 straps
over each SRAM to reach its Metal4 supply pins, and no core ring.

The ADC has its own supply, VDDA and VSSA at 1.2 V, drawing 22 mA DC, which
is 26.4 mW. Both nets are strapped on TopMetal2 from the south-edge pins
straight to the macro's pins. The technology LEF limits DC current to
16 mA/um on TopMetal2, so a strap needs at least 1.375 um, which the layer's
2 um minimum width already gives. For TopVia2 the LEF gives 10 per square
micron of cut, which is 8.1 mA for the 0.9 um cut (the architecture rounds it
to 10 mA per cut), so any via array on the route needs at least three cuts. The drop must stay within 12 mV
on each rail, which allows 12 mV / 22 mA = 0.545 ohm from pin to macro. At
0.0145 ohm per square on TopMetal2 that is 37 squares, for example a 10 um
strap up to 370 um long, less 2.2 ohm divided by the cut count for any via
array. The ADC sits on the core's south edge, so one short strap joins each
south-edge pin to the macro's pin on the same layer.

.. list-table::
   :header-rows: 1

   * - rail
     - width and length
     - current density
     - drop
   * - VDDA
     - TopMetal2, 20 um wide, 13.56 um long, no via
     - 1.100 mA/um at 22.01 mA (6.9% of 16 mA/um)
     - 0.114 mV
   * - VSSA
     - TopMetal2, 20 um wide, 13.56 um long, no via
     - 1.100 mA/um at 22.01 mA (6.9% of 16 mA/um)
     - 0.114 mV

The figures are those of the layout signed off as
``top-tall-diodes-signoff-2`` (``make check-adc-supply``, run
``top-tall-diodes-own-2``).

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of
uncertainty, and hold at the fast corner with 50 ps, in both modes.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
   * - register port and ``trig_sof``
     - 4.0 ns input and output delay
   * - result port
     - 5.0 ns input and output delay, because the MAC's receiver sits across
       the chip's spine
   * - scan ports in shift mode
     - 10 ns input and output delay
   * - slice boundary, every input and output
     - 6.0 ns outside, 3.7 ns inside, minimum 0
   * - ADC data out
     - 1.6 to 3.8 ns after its clock (slow), at least 0.9 ns (fast)
   * - ADC configuration inputs
     - 1.5 ns setup, 0.5 ns hold

The slice budget adds up to 9.7 ns of the 9.716 ns left after uncertainty.
Every slice input goes straight into a flop and every output comes straight
from one, so the 3.7 ns inside is a short wire and a buffer. The ADC
configuration launch register sits next to the ADC in ``u_capture``, and its
0.5 ns hold at the fast corner may need delay cells. Flat timing with extracted
parasitics across both levels is run by the project's own script.

Protocol models
---------------

The replay rules of the history and the accumulator's read-modify-write are
the two memory protocols of this block, so we checked them in Murphi. The
models were written from this plan's rules and checked while the first RTL of
those units was being written, not ahead of it. The models are in
``model/murphi`` and ``make model`` runs them (rumur, outside CI). Both are
scaled down to the smallest size at which the requests collide. The history
model follows the design cycle by cycle. The accumulator model has the
three-stage read-modify-write of this plan, while the RTL adds a write
register as a fourth stage, which only delays the writes, so that model no
longer matches the RTL cycle by cycle.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - result
   * - ``history_replay.m``
     - 6 banks of 4 words, replay of 19 words, F from 19 to 42, 1 to 4 passes
     - 8,305
     - 33,312
     - no error
   * - ``accumulator.m``
     - 18-chip symbol, 5 banks of 3 words and 3 flip-flops per set, B = 3,
       P = 2, 1 to 6 blocks
     - 443
     - 890
     - no error
   * - ``history_replay_no_stop``
     - as ``history_replay.m`` without the write stop
     - 2,646 explored
     - 10,116
     - fails as expected

Each verifier finishes in under a second. ``make model`` takes about 25
seconds, nearly all of it compiling the generated C. The faulty variant is the
target ``history_replay_no_stop`` in ``model/murphi``, which is expected to
fail and is not part of ``make model``.

History replay
~~~~~~~~~~~~~~

The model has the capture writer at one word a cycle, the freeze after word
F - 1, the fine-pass reader, repeated passes, the result handshake and a new
trigger after it. It checks that no bank is read and written in one cycle,
that no word that a pass still has to read is overwritten, that every pass
reads the same words in order and only words written in this frame, and that
there is no deadlock.

What we had to decide:

- Six banks of four words stand for six banks of 1,024, and a replay of
  19 words for 4,877. The replay is longer than four banks and shorter than
  five, as in the design, so a writer running beside the reader stays five
  words (1,267 in the design) ahead of the reader's address.
- Word numbers are kept modulo 48, twice the history, which is enough to tell
  a word from the one that overwrote it.
- The scheduler sees the freeze one cycle after the write of word F - 1, the
  earliest that the RTL can, and may then wait 0 to 2 cycles before a pass and
  between passes. With the freeze nothing moves while it waits.
- The reader replays the 19 newest words, which is words F - 19 to F - 1 once
  the writer has stopped. The faulty variant therefore differs from the design
  in the write stop alone.
- A word counts as overwritten only if the running pass has not read it yet or
  a later pass will read it.

With the write stop there is no error. Without it the model fails (review case
R1). The trace is a frame with F = 19 and two passes: the writer writes words 0
to 18 and sets the freeze, the first pass starts on the next edge and replays
words 1 to 19 because the writer has moved on by one, and in the sixth cycle
of the pass the writer puts word 25 over word 1, which the second pass still
needs.
This corresponds to the 1,267 words described under History. The same model
also shows that the reader never shares a bank with the writer even without
the stop, so the stop is needed for the data and not for the ports. A single
pass works without it. A variant that started the pass once 19 words were
written, rather than at the freeze, also failed, so the scheduler waits for
the freeze.

Left out: sample values (only word numbers), the coarse phase (it never reads
the history), the broadcast after the SRAM (a fixed delay), ``FINE_PASSES``
above 4 (not allowed), and triggers while busy, which the model ignores as the
design does (the trigger rule is enabled only when idle).

Accumulator
~~~~~~~~~~~

The model has both sets with their three-stage pipelines per bank, the
flip-flop words, the lane tables (chip, bank or flip-flop, address, set) of
every word, the block-complete marker, and a replay scheduler that starts P
passes of four words once a block is complete. Each word holds the block number
modulo 4 and the count of symbols summed instead of sample values. The model
checks that no read sees a stale value, that the first symbol of a block writes
and the later ones add onto their own block, that a replay reads every word of
its block with all B symbols in it, that no set is written while it is
replayed, that no bank port is used twice and no word is read and written on
one edge, and that there is no deadlock.

What we had to decide:

- An 18-chip symbol stands for 508. Eighteen is 3 modulo 5 like 508, so
  symbols start at every lane in turn, and six blocks of three symbols put a
  block boundary at every lane. A chip comes back every 3 or 4 words, the
  closest that the three-cycle read-modify-write allows. At 13 chips (banks of
  two words) the model finds a read and a write of one word on one edge, which
  the design's 101-word distance rules out.
- The macro has no conflict handling, so a read and a write of one word on one
  edge is an error in the model rather than an old or a new value.
- The flip-flop words go through the same three stages, so the block's last
  write is chip 507 and the complete marker rides with it.
- The first replay address comes one edge after the block's last write at the
  earliest, and the model lets the scheduler take one more cycle. With two
  more, the next-but-one block's first write lands on the set during its last
  pass's final word. At this scale the slack is three words and one extra
  cycle is all it allows, which is the slack less two edges. In the design
  that leaves 95 to 97 cycles (table under Coarse schedule), and the RTL
  starts 12 edges after the block is complete.

Left out: sample values, ``ENGINES`` other than one pair of P and B, the
slices, and the history.

The RTL differs from the model in one stage. It registers each sum once more
before the bank write (section Symbol accumulator), so its bank writes land
one edge later than in the model, the flip-flop words are written one edge
before the banks of their word, and the block is marked complete on the edge
of that word's bank writes. Every change only delays a write. A chip still
comes back after 101 words, and the next-but-one block still writes a set
85 edges after its last replay read, so the model's results carry over. The
RTL assertion below covers the real pipeline.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The history counterexample is carried by frame 0 of the bench run ``phases``:
a 64-symbol preamble followed by noise, ``FINE_PASSES`` = 2 and the smallest
``COARSE_BLOCKS`` that puts F above 4,877 (5 at E = 12, F = 6,096). Its second
pass replays noise in a design without the freeze, which then reports a
different result. The accumulator's margin is covered by an RTL assertion that
no set is written while it is replayed, in every run and at the largest block
count in ``full_scale``. The design review document lists both.

Verification
------------

The reference model in Python and the self-checking top-level testbench are
written from this document and the interface document. The testbench feeds the
ADC model from a package array and checks every result against expectations
that the model writes into tests/cases/. Its twelve runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - covers
   * - ``workload``
     - back-to-back frames at the default settings, measures the fine pass
       (``FIGURE fine_pass_cycles``, 4,877) and the frame time, and gives the
       activity for power
   * - ``registers``
     - every register, reset values, clamped fields, unmapped addresses,
       refused writes (one of them taken on the trigger edge), W1C, and a
       frame at ``COARSE_BLOCKS`` = 1
   * - ``boundary``
     - coarse peaks at lags 126/127 and 507/0, candidates 0 and 507
   * - ``wrap``
     - global peak at 20 with the first path at 500
   * - ``later_path``
     - two paths 1 or 2 chips apart, the later one 6 dB stronger, at
       ``THRESHOLD_RATIO`` = 32, and a frame with ``SEARCH_WINDOW`` = 0 and
       drift 1536 in which the fine pass reports the earlier path from its
       first lag at the last drift hypothesis
   * - ``full_scale``
     - clipped full-scale preamble at 15 blocks
   * - ``phases``
     - the frozen history (section Counterexamples and tests) and fine passes
       from replay start chips other than 0
   * - ``backpressure``
     - ``res_ready`` held low, then released
   * - ``retrigger``
     - triggers during an acquisition and on the result transfer
   * - ``no_signal``
     - zero input, and noise below ``PEAK_MIN``, each with found = 0
   * - ``reset``
     - reset in mid-traffic, resets over one rising edge or none (with
       ``scan_mode`` at 0 and 1) in a coarse replay and in a fine pass, and an
       access in the first cycle after each
   * - ``skirt``
     - a skirt beside the first path at a ratio of 0.25, and drift refined
       over three fine passes

At E = 12 the fine passes start at chip 507 in ``full_scale`` and in frame 0 of
``phases``, at chip 2 in frame 1 of ``phases`` and at chip 0 in the other runs.
No run starts at chip 1 or 3. The workload run gives ``FRAME_CYCLES`` = 11,432
(114.5 us) at the default settings.
