Flat timing for the hand-off (top-tall-handoff-1)
=================================================

The hand-off needs one flat timing report across both levels. We ran
``scripts/flat_timing.tcl`` on the layouts that were signed off: the top
variant ``tall_e`` of run ``top-tall-signoff-3`` and the slice of
``slice-signoff-3``, each with its own netlist and the parasitics that its
sign-off run extracted. The script now takes the report's path in
``FLAT_REPORT`` (by default ``flat_timing.rpt`` in ``FLAT_OUT``) and a run
label in ``FLAT_RUN``, and writes the report before it exits, whether it
passes or fails. Each session also writes its 20 worst setup and hold
endpoints, the worst path of every slice port group across the boundary, and
the port figures that ``scripts/slice_budgets.tcl`` reads
(``runs/slice_budgets.rst``).

::

   $ FLAT_OUT=build/h3/flat FLAT_REPORT=build/handoff/reports/flat_timing.rpt \
       FLAT_RUN="top-tall-handoff-1 (tall_e, ...)" sta -exit -no_splash scripts/flat_timing.tcl

The four sessions (two modes, two corners) took 5 minutes 19 seconds, one
after the other on one thread. The run ends as the project's own check did
before, with the same figures as the second pass in ``own_checks.rst`` and as
sign-off's slack check, and with exit status 1::

   mode/corner   setup_wns  setup_tns   hold_wns   hold_tns adc_out_setup adc_out_hold adc_cfg_setup adc_cfg_hold
   func/slow        -3.941    -49.065     -0.018     -0.034        4.869        1.365        4.928        1.070
   func/fast         3.381      0.000     -0.027     -0.054        7.133        0.763        6.960        0.116
   shift/slow       10.087      0.000     -0.018     -0.034       34.853        1.365       34.912        1.070
   shift/fast       16.164      0.000     -0.027     -0.054       37.117        0.763       36.944        0.116
   flat_timing: FAIL (func/fast hold_wns -0.027; func/slow setup_wns -3.941 hold_wns -0.018; shift/fast hold_wns -0.027;
   shift/slow hold_wns -0.018)

Every failing endpoint is inside the top. Of the 20 worst setup endpoints, 13
are the accumulator's tail and replay rows (the worst through the ECO's hold
buffers), 4 are in the merge unit and 3 are the central broadcast register.
The hold misses are three SRAM inputs of accumulator banks::

   Worst setup endpoints, func/slow
      -3.941            u_accum/replay_row[76]$_DFF_PN0_/D             u_accum/gen_set[0].tail_row[76]$_DFFE_PN0P_/Q
      -0.859            u_merge/peak_sum[23]$_DFFE_PN0P_/D             u_merge/pair_low_mag[29]$_DFFE_PN0P_/Q
      -0.734            u_replay/central_data[41]$_DFFE_PN0P_/D        u_replay/row_tag[20]$_DFF_PN0_/Q
   Worst hold endpoints, func/fast
      -0.027            u_accum/gen_set[1].gen_bank[0].u_ram/u_sram/B_DIN[1]   u_accum/gen_set[1].write_data[1]$_DFF_PN0_/Q
      -0.013            u_accum/gen_set[0].gen_bank[1].u_ram/u_sram/B_WEN      u_accum/gen_set[0].write_valid[1]$_DFF_PN0_/Q
      -0.013            u_accum/gen_set[0].gen_bank[1].u_ram/u_sram/B_MEN      u_accum/gen_set[0].write_valid[1]$_DFF_PN0_/Q

Every path across the slice boundary meets timing. The table gives the worst
slice of each group in func mode (shift adds 30 ns of setup and leaves hold
unchanged).

=============  ==================  ==================
group          setup, slow         hold, fast
=============  ==================  ==================
``bc_*``       2.227 ns, slice 1   0.512 ns, slice 2
``cfg_*``      1.705 ns, slice 1   0.789 ns, slice 0
``cmd_*``      3.193 ns, slice 3   0.499 ns, slice 2
``cand_*``     2.250 ns, slice 0   0.085 ns, slice 1
scan in        1.694 ns, slice 3   0.290 ns, slice 2
scan out       3.548 ns, slice 1   0.410 ns, slice 3
``rst_n``      0.249 ns, slice 0   no hold check
=============  ==================  ==================

The least setup margin across the boundary is the reset path from the top's
``rst_n`` pin to ``u_slice0/u_reset_sync.stage1`` (0.249 ns against the
5.008 ns bound), and the least hold margin is slice 1's result into the merge
(``u_slice1/u_control/cand_mag[13]`` to ``u_merge/response_mag[45]``,
0.085 ns). Both paths are printed in full at the end of the report.

The check was run once on a bad input: the slice's SPEF given as the top's
(``FLAT_TOP_SPEF=build/signoff/siena_slice/parasitics/CORNER.spef``, output in
``build/h3/flat_bad``). Every session stopped at the annotation check, the
report was still written with one line for each session, and the run exited
with status 1::

   flat_timing: FAIL (func fast: 32634 loaded drivers without parasitics, such as adc_vin_i_n; func slow: ...)
   func/slow: no figures (func slow: 32634 loaded drivers without parasitics, such as adc_vin_i_n)

Not run: the typical corner, and any layout other than the signed-off one. The
report lists the worst endpoints and boundary paths but does not judge them
beyond the check's own verdict.

Release 1.0 (run top-tall-release-own-1)
----------------------------------------

``make check-flat`` on release 1.0's layouts fails as sign-off does, with the
same worst slacks, and the ADC interface is met at both corners:

::

   mode/corner   setup_wns  setup_tns   hold_wns   hold_tns adc_out_setup adc_out_hold adc_cfg_setup adc_cfg_hold
   func/slow        -1.167    -30.765     -0.433     -0.462        4.813        1.214        4.885        1.048
   func/fast         3.274      0.000     -0.208     -0.460        7.100        0.637        6.892        0.095
   shift/slow       10.873      0.000     -0.433     -0.462       34.797        1.214       34.869        1.048
   shift/fast       16.512      0.000     -0.208     -0.460       37.084        0.637       36.877        0.095

The worst setup endpoints all start at ``u_merge/pair_low_mag[26]``.

Top built by make (run top-tall-signoff-7-own)
----------------------------------------------

``make -k TOP_VARIANT=tall own-checks`` ran the script on the layouts of
``top-tall-signoff-7`` and ``slice-signoff-7``, the top as make builds it
with both ECO rounds and the antenna stage. It fails as sign-off does, with
the same worst slacks, and the ADC interface is met at both corners::

   mode/corner   setup_wns  setup_tns   hold_wns   hold_tns adc_out_setup adc_out_hold adc_cfg_setup adc_cfg_hold
   func/slow        -0.038     -0.038      0.096      0.000        4.884        1.644        5.158        1.343
   func/fast         3.570      0.000     -0.098     -0.144        7.105        0.883        7.052        0.162
   shift/slow       10.285      0.000      0.096      0.000       34.868        1.644       35.142        1.343
   shift/fast       16.436      0.000     -0.098     -0.144       37.089        0.883       37.036        0.162
   flat_timing: FAIL (func/fast hold_wns -0.098; func/slow setup_wns -0.038; shift/fast hold_wns -0.098)

The one setup miss is in the merge, and the two hold misses are the scan
input and the data input of one accumulator replay register::

   Worst setup endpoints, func/slow
      -0.038            u_merge/peak_sum[19]$_DFFE_PN0P_/D             u_merge/pair_low_mag[31]$_DFFE_PN0P_/Q
       0.043            u_replay/central_data[57]$_DFFE_PN0P_/D        u_replay/row_tag[20]$_DFF_PN0_/Q
   Worst hold endpoints, func/fast
      -0.098            u_accum/replay_row[47]$_DFF_PN0_/SCD           u_accum/replay_row[46]$_DFF_PN0_/Q
      -0.047            u_accum/replay_row[47]$_DFF_PN0_/D             u_accum/gen_set[0].tail_row[47]$_DFFE_PN0P_/Q

The least margin of the ADC interface is configuration hold at the fast
corner, 0.162 ns. Every path across the slice boundary meets timing. The
table gives the worst slice of each group in func mode.

=============  ==================  ==================
group          setup, slow         hold, fast
=============  ==================  ==================
``bc_*``       4.952 ns, slice 1   0.378 ns, slice 2
``cfg_*``      4.601 ns, slice 3   0.632 ns, slice 0
``cmd_*``      4.726 ns, slice 3   0.405 ns, slice 1
``cand_*``     2.771 ns, slice 1   0.140 ns, slice 1
scan in        2.082 ns, slice 1   0.468 ns, slice 0
scan out       5.511 ns, slice 0   0.372 ns, slice 3
``rst_n``      1.940 ns, slice 3   no hold check
=============  ==================  ==================

The least setup margin across the boundary is the reset path from ``rst_n``
to ``u_slice3/u_reset_sync.stage1``, and the least hold margin is slice 1's
result into the merge (``u_slice1/u_control/cand_drift[10]`` to
``u_merge/response_drift[26]``). Not run on this layout: the typical corner,
and the bad-input run, which stands from the first section.

Top with guard diodes (run top-tall-diodes-own-1)
-------------------------------------------------

``make -k TOP_VARIANT=tall check-flat`` (with the budget, clock and scan
checks) ran the script on the layouts of ``top-tall-diodes-fix-1`` and
``slice-diodes-build-1``, with the extraction of their sign-off runs
``top-tall-diodes-signoff-2`` and ``slice-signoff-8``. It passes, with the
same worst setup slack as sign-off, and the ADC interface is met at both
corners::

   mode/corner   setup_wns  setup_tns   hold_wns   hold_tns adc_out_setup adc_out_hold adc_cfg_setup adc_cfg_hold
   func/slow         0.034      0.000      0.124      0.000        4.784        1.296        5.567        1.132
   func/fast         3.739      0.000      0.031      0.000        7.099        0.708        7.137        0.124
   shift/slow        9.923      0.000      0.124      0.000       34.768        1.296       35.551        1.132
   shift/fast       16.173      0.000      0.031      0.000       37.083        0.708       37.121        0.124
   flat_timing: PASS (setup WNS 0.034 ns, hold WNS 0.031 ns over 2 modes and 2 corners; ADC interface met)

The least setup margin is in the accumulator, and the least hold margin is
the write data into each slice's SRAM, inside the slice (0.031 ns, as the
slice's own sign-off gives it)::

   Worst setup endpoints, func/slow
       0.034            u_accum/gen_set[1].write_data[31]$_DFF_PN0_/D      u_accum/stage_first[10]$_DFF_PN0_/Q
       0.043            u_replay/central_data[108]$_DFFE_PN0P_/D           u_replay/row_tag[17]$_DFF_PN0_/Q
   Worst hold endpoints, func/fast
       0.031            u_slice0/u_ram/u_sram/A_DIN[0]                     u_slice0/u_lag_sum/ram_write_data[0]$_DFFE_PN0P_/Q
       (0.031 at the same pin of slices 1, 2 and 3)
       0.033            u_accum/gen_set[0].tail_row[0]$_DFFE_PN0P_/SCD     u_accum/gen_set[1].tail_row[1]$_DFFE_PN0P_/Q

The least margin of the ADC interface is configuration hold at the fast
corner, 0.124 ns. Every path across the slice boundary meets timing. The
table gives the worst slice of each group in func mode.

=============  ==================  ==================
group          setup, slow         hold, fast
=============  ==================  ==================
``bc_*``       4.382 ns, slice 0   0.419 ns, slice 2
``cfg_*``      4.321 ns, slice 0   0.787 ns, slice 2
``cmd_*``      4.194 ns, slice 3   0.533 ns, slice 2
``cand_*``     2.101 ns, slice 0   0.103 ns, slice 0
scan in        2.132 ns, slice 1   0.528 ns, slice 2
scan out       5.761 ns, slice 0   0.447 ns, slice 2
``rst_n``      1.419 ns, slice 0   no hold check
=============  ==================  ==================

The least setup margin across the boundary is the reset path from ``rst_n``
to ``u_slice0/u_reset_sync.stage1``, and the least hold margin is slice 0's
result into the merge (``u_slice0/u_control/cand_drift[3]`` to
``u_merge/response_drift[3]``). The scan-in hold figure is the worst path of
the group, which for slice 2 starts at ``scan_in[4]``. Not run on this
layout: the typical corner, and the bad-input run, which stands from the
first section.
