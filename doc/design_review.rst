Design review
=============

This table keeps every fault found in the plan, each with the case that shows
it. DR1 to DR9 were found before any design work, and R1 to R3 in a second
reading of the fixed plan. The plan was fixed for every finding, and the
specification settles each one. The covering runs are the testbench runs listed
in the specification (section Verification), the protocol models
(``make model``) and the flow's runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With W = 64 and the global peak at lag 20 in slice 0, a first path
       28 chips earlier sits at lag 500 in slice 3. Picking the smallest lag
       number returns 20, 56 ns late. Nine-bit subtraction also turns 20 - 64
       into 468 and candidate 0 - 1 into 511.
     - high
     - All lag arithmetic is modulo 508. Slices and merge rank candidates by
       (p - L) mod 508 up to W, fine lags are (c - 1 + k) mod 508, and
       engines past a slice's 127th lag are masked.
     - runs ``wrap`` (peak 20, first path 500) and ``boundary`` (peaks at
       126/127 and 507/0, candidates 0 and 507)
   * - DR2
     - Four lags times four drifts on 16 engine slots cannot run with 12 to
       15 engines, which the requirements allow, and at 16 the four engines of
       a lag compute the same sum, since the rotation comes after the sum.
     - medium
     - Four engines hold the four lags, and the rotator applies the four
       phasors to each held sum: 16 rotations and 64 slice SRAM accesses per
       window of at least 101 cycles, for any engine count.
     - every run with a fine pass at ``ENGINES`` = 12, and the model's own
       tests of the pass schedule at 12 to 20. No RTL run covers 20 engines.
   * - DR3
     - 4,877 words hold 24,385 samples. Windows that start at each lag's own
       chip 0 give 48 windows to some lags and 47 to others (with the first
       chip at 100, lags 100 to 103 get 48, 48, 47 and 47), a bias of 0.18 dB between lags.
     - medium
     - 48 windows of 508 replayed samples common to all lags, each a cyclic
       correlation. The broadcast marks the boundary lane and each engine
       splits its five-lane sum there. With the freeze (R1) the first replayed
       chip can only be 507, 0, 1, 2 or 3, so chip 100 no longer occurs.
     - run ``phases`` (start chips 507 and 2 at E = 12), ``full_scale`` (507)
       and the others (0), compared with the model. Chips 1 and 3 are not
       run.
   * - DR4
     - First path at lag 300, strongest path at 302. The candidate is 300, the
       fine lags are 299 to 302, and taking the best lag returns 302, two
       chips late.
     - medium
     - Take the drift with the largest power, then the earliest of the four
       lags whose power is at least the ratio times that maximum.
     - run ``later_path`` (paths 1 or 2 chips apart, the later 6 dB
       stronger) at ``THRESHOLD_RATIO`` = 32, because a first path 6 dB
       weaker has about 0.25 of the later path's power, right at the default
       ratio of 64
   * - DR5
     - With 12 engines (B = 12), clipped input at I = Q = 31 and 64 nonzero
       code chips, a block adds 1,133,641,728 to the lag sum, and four blocks
       wrap to 239,599,616. The peak is lost.
     - medium
     - The power term is shifted right by 8, the 32-bit lag sum saturates,
       the block count is 1 to 15, and the specification works the worst case
       (section Widths and the full-scale case).
     - run ``full_scale`` (clipped full-scale preamble, 15 blocks), whose
       largest lag sum is 68,856,750 at E = 12
   * - DR6
     - The slice's registered reset and the top's two-flop synchronizer were
       stitched into the scan chains. In shift their outputs follow the chain
       data, and the first 0 clears every flop, so a flush reads zeros.
     - medium
     - ``reset_sync`` with ``scan_mode`` selecting ``rst_n`` directly, its
       flops kept off the chains, at the top and at each slice's reset
       input.
     - the scan shift simulation ``scripts/scan_shift.py`` (0011 flush and a
       random pattern through the four chains of the slice and the eight of
       the top, reset asserted in mid-shift), run on the placed netlists of
       both levels (runs/own_checks.rst)
   * - DR7
     - At 6.3 x 1.2 mm the fixed blocks take 5.58 mm2 and leave 1.98 mm2 for
       about 0.26 mm2 of top cells, 13% against a 50% target.
     - high
     - Utilization is defined as cell area over the area left for cells and
       measured by the project's script. The floorplan is repacked and the
       outline fixed at RTL freeze from measured areas. The target stays 50%.
     - floorplan and placement runs (runs/top_place.rst, runs/slice_place.rst):
       the top starts at 50.2% and the slice at 52.0%, both measured by the
       floorplan check. The top then overflows in global routing at 50% in
       three floorplans (135,571, 171,319 and 134,419, runs/top_main_channel.rst
       and runs/top_congestion.rst), so this finding is still open at routing
       and is listed in signoff/pending. The block is built at 26%
   * - DR8
     - At 16 engines and 12-bit lanes a count of the units gives about 1,000
       cells an engine and 21,000 for the slice, 64% utilization in the
       planned 1,190 x 610 um.
     - high
     - Count cells at the first synthesis, set ``ENGINES`` (12 to 20) to come
       nearest 17,000, and size the slice from that synthesis at 52%.
     - a first Yosys count of the slice set ``ENGINES`` = 12 (17,171
       cells). The ORFS synthesis counts 22,080 cells at 12 engines, and the
       slice is sized from it at 52% (runs/slice_synth.rst,
       runs/slice_place.rst).
   * - DR9
     - The centre column left 1,490 um for two 702.83 um stacks, 84 um for
       gaps where 40 um halos need 160 um, and 35 um at the north edge for
       162 pins and the clock root, with Metal2 to Metal4 blocked across every
       stack.
     - medium
     - Centre column of about 1.7 mm with 40 um halos and a 100 um vertical
       channel between the stacks for the north pins, clock root, register
       port and merge.
     - top placement (runs/top_place.rst): the column and its pins fit and
       the floorplan check passes, but global routing still overflows at the
       ends of the stacks and under the column at 50% starting utilization
   * - R1
     - Capture kept writing during the fine passes, which replayed the newest
       4,877 words. A pass that starts after a 64-symbol preamble has ended
       replays samples from beyond it, and the history model shows the writer
       overwriting a word that a later pass still needs.
     - high
     - History writes stop after word F - 1 (the freeze), and the fine command
       waits for the freeze, so every pass replays words F - 4877 to F - 1.
     - ``make model`` (``history_replay`` passes, ``history_replay_no_stop``
       fails as expected), and run ``phases``, frame 0 (64-symbol preamble
       then noise, ``FINE_PASSES`` = 2), whose second pass would replay noise
       without the freeze
   * - R2
     - The ratio was applied to power in the search but to amplitude in the
       fine pass. A skirt of 0.4 at lag 199 beside a path at 200, at a ratio
       of 0.25, passes the amplitude test and is reported, one chip early.
     - medium
     - The fine comparison is on power, (aI >>> 12)^2 + (aQ >>> 12)^2, so
       the ratio means power in both phases and the skirt, at 0.16 of the
       power, is rejected.
     - run ``skirt``, frame 0 (skirt of 0.4 at lag 199, path at 200,
       ``THRESHOLD_RATIO`` = 64)
   * - R3
     - A trigger during an acquisition could restart the chip count while
       the accumulator and scheduler carried on, so the frame mixed two
       numberings.
     - high
     - Only the frame controller takes ``trig_sof``, and it starts capture,
       accumulator and scheduler together. A trigger while BUSY is ignored and
       sets TRIG_MISSED, and there is one result per accepted trigger. BUSY
       falls on the result transfer edge, so a trigger on that edge starts
       the next frame.
     - run ``retrigger`` (triggers during a frame and on the transfer
       edge)
