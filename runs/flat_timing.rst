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
