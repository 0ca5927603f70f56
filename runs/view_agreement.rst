Flow and sign-off timing views, endpoint by endpoint
====================================================

The flow times the routed top in one OpenROAD session with both corners
loaded (``open_stage`` in ``flow/tcl/open.tcl``), with the parasitics of
``flow/tcl/extract.tcl`` scaled to each corner through ``C_UNIT`` (1.12 slow,
0.88 fast). Sign-off times every mode and corner in a session of its own. The
repairs only aim at sign-off's numbers if the two views agree, so we hold the
flow's view to sign-off's on the same layout.

``scripts/view_agreement.tcl`` opens a stage as the flow does, extracts it as
``extract.tcl`` does, scales the copies the same way and writes the slack of
every endpoint, setup at the slow corner and hold at the fast one, for one
mode. The SDC sets the period from ``SIGNOFF_MODE``, so each mode is a session
of its own. ``scripts/view_agreement.py`` then compares the worst 20 endpoints
of each view with the other view's slack for the same endpoint and check, both
ways. Every one must agree within 2% of the period (0.200 ns in func, 0.800 ns
in shift). A missing file, an unreadable line or a file without its end line
fails the check.

Run on ``tall_e``
-----------------

The runs below time ``tall_e``'s ``6_final`` against the sign-off run
top-tall-signoff-3 on the same layout. Each session took about 75 s on two
threads::

  for mode in func shift; do
    make --no-print-directory -f $FLOW_HOME/Makefile NUM_CORES=2 DESIGN_CONFIG=flow/top/config.mk \
      WORK_HOME=build/top FLOW_VARIANT=tall_e run RUN_SCRIPT=scripts/view_agreement.tcl \
      RUN_LOG_NAME_STEM=view_agreement_$mode SIGNOFF_MODE=$mode VIEW_OUT=build/h6
  done
  python3 scripts/view_agreement.py --flow build/h6 --signoff build/signoff/siena_acq/timing

It passes in both modes:

=====  ======  =========  ============  ================  ==========================  ======
mode   check   tolerance  worst, flow   worst, sign-off   largest difference in the   result
                                                          worst 20 of either view
=====  ======  =========  ============  ================  ==========================  ======
func   setup   0.200 ns   -3.941 ns     -3.941 ns         0.000 ns                    pass
func   hold    0.200 ns   -0.027 ns     -0.027 ns         -0.100 ns                   pass
shift  setup   0.800 ns   10.087 ns     10.087 ns         0.000 ns                    pass
shift  hold    0.800 ns   -0.027 ns     -0.027 ns         -0.100 ns                   pass
=====  ======  =========  ============  ================  ==========================  ======

Both views hold the same endpoints (12,996 for setup and 12,985 for hold in
func). Every path that does not take a port budget agrees exactly, to the
1 fs that the tables carry, in both modes. Some lines of the func tables
(ranks in each view, slacks in ns)::

  flow  sign-off  check  endpoint                                              flow  sign-off    diff
     1         1  setup  u_accum/replay_row[76]$_DFF_PN0_/D                  -3.941    -3.941   0.000
     2         2  setup  u_accum/gen_set[0].tail_row[78]$_DFFE_PN0P_/D       -3.386    -3.386   0.000
    20        20  setup  u_merge/peak_lag[5]$_DFFE_PN0P_/D                   -0.562    -0.562   0.000
     1         1  hold   u_accum/gen_set[1].gen_bank[0].u_ram/u_sram/B_DIN[1]  -0.027    -0.027   0.000
    19            hold   u_regs/request_data[8]$_DFFE_PN0P_/D                 0.087     0.187  -0.100
    20        19  hold   u_accum/gen_set[0].write_address[2]$_DFF_PN0_/D      0.088     0.088   0.000

Port paths
----------

What differs is every path through a port, by the same amount at each
corner: 0.187 ns at the slow corner and 0.100 ns at the fast one. Input paths
read that much better for setup and worse for hold in the flow, and output
paths the other way round, so the flow is optimistic on input setup and on
output hold. The port budgets are set against the register nearest the mean
clock arrival (``at_mean_arrival`` in the SDC). The flow reads the SDC in
``open_stage`` before any parasitics, picks that register on a tree without
wires, and keeps it once the SPEF is read. Sign-off reads its SPEF first and
picks one register for each corner:

===========================================  =============  =============
port reference                               slow latency   fast latency
===========================================  =============  =============
flow: ``u_capture.word_data[52]``            3.546 ns       1.554 ns
sign-off slow: ``u_merge/product[3]``        3.724 ns
sign-off fast: ``u_regs/code[103]``                         1.659 ns
mean clock arrival, with parasitics          3.724 ns       1.659 ns
===========================================  =============  =============

The gaps, 0.178 and 0.105 ns, with the 1.05 late and 0.95 early derates, are
the 0.187 and 0.100 ns above. In a probe session that read the corner SPEFs
before the SDC, with both corners still loaded, the flow picked
``u_regs/drift_centre[9]`` and the port paths came within 0.009 ns (setup) and
0.006 ns (hold) of sign-off. The rest comes from one register serving both
corners. The flow is unchanged by this record. Reading the parasitics ahead of
the SDC in the stages that have them (the ECO) would close the gap.

``report_parasitic_annotation`` lists 500 drivers without parasitics in the
flow's session. They are the outputs without a net: 156 clock-tree load
cells, the 320 unused ``B_DOUT`` pins of the accumulator banks and 24 unused
``A_DOUT`` pins of the history banks. The flow's extraction is the same as
sign-off's typical SPEF line for line, once the hierarchy divider and the
escapes are set aside.

Failing inputs
--------------

The check was run on broken inputs, and failed on each:

=====================================================  =================================================
input                                                  result
=====================================================  =================================================
flow's SPEF unscaled at both corners (a copy of the    FAIL: func setup, 21 of 22 endpoints outside
script with ``C_UNIT`` 1), func                        0.200 ns, worst -3.000 against -3.941 ns (0.940)
tolerance cut to 1 ps (``--tolerance 0.001``)          FAIL: func and shift hold, the port path to
                                                       ``u_regs/request_data[8]`` (-0.100 ns)
flow's table missing                                   FAIL: missing
sign-off's ``sta.tsv`` missing                         FAIL: missing
a slack in the flow's table replaced by text           FAIL: line 5000, no number
the flow's table cut at line 20,000                    FAIL: no end line
a sign-off slack line without its startpoint           FAIL: line 4518, unparsed line
``SIGNOFF_MODE`` not set                               the OpenROAD session stops, make fails
=====================================================  =================================================

With the SPEF unscaled, hold still agreed within 0.200 ns on the worst 20
(largest difference 0.242 ns, further down the list).

Not checked
-----------

Only ``tall_e``'s ``6_final`` was compared, and only setup at the slow corner
and hold at the fast one. Sign-off's typical corner, setup at the fast corner
and hold at the slow corner (-0.018 ns in sign-off) were not compared, nor
slew, capacitance, fanout or the clock checks. The check extracts and times
in one session, where the ECO reads the extraction of a session before it;
the files are the same, but the ECO's own session was not run. Earlier stages
(``5_route`` before the ECO) have no sign-off figures to compare with.
