Hand-off views and their checks
===============================

``make handoff`` writes the views that chip integration takes from us, for
the slice ``siena_slice`` and the top ``siena_acq``, into
``build/handoff/LEVEL/`` (logs in ``build/handoff/logs``). They come from the
signed-off databases and never rebuild them: the slice's ``6_final`` in
``base`` and the top's in ``TOP_VARIANT``. The runs below used the top as
signed off, ``make handoff TOP_VARIANT=tall_e``. ``make check-handoff``
(``scripts/check_handoff.py``) then holds every view to the database, the GDS
or flat timing.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - written by
     - contents
   * - ``LEVEL.gds``
     - copy
     - the signed-off ``6_final.gds``
   * - ``LEVEL.lef``
     - ``flow/tcl/handoff_layout.tcl``
     - abstract with every pin, supplies included (VDD and VSS at both
       levels, VDDA and VSSA at the top), and an obstruction on every layer
       the block draws on
   * - ``LEVEL.v``
     - ``flow/tcl/handoff_layout.tcl``
     - netlist without supply pins or filler cells
   * - ``LEVEL.spef``
     - ``flow/tcl/handoff_layout.tcl``
     - OpenRCX extraction with the platform's ``RCX_RULES``
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``flow/tcl/handoff_timing.tcl``
     - interface timing model of the functional mode, one sta session per
       corner with only that corner's libraries
   * - ``LEVEL_func.sdc``, ``_shift.sdc``
     - ``flow/tcl/handoff_sdc.tcl``
     - the committed SDC as sign-off reads it in each mode, written back by
       ``write_sdc``

How the views are made
----------------------

The platform's extraction rules (``rcx_patterns.rules``, the same file as the
kit's OpenRCX rules) hold one corner. The sign-off command scales the
capacitance of its single extraction by 1.12 at the slow corner and 0.88 at
the fast one (``*C_UNIT`` in its files), and the hand-off does the same: each
level has its nominal SPEF and one copy per corner (``_slow``, ``_typ``,
``_fast``) with the scaled ``C_UNIT``, and each corner's Liberty and port
check read that corner's copy. In the first version of these scripts every
corner read the nominal file, which gave the top a functional setup WNS of
-3.000 ns at the slow corner against -3.941 ns in sign-off (run
top-tall-signoff-3). After the change ``make handoff`` and ``make
check-handoff`` were run again on ``tall_e`` and passed (28 lines).

Both Liberty models are written from the hand-off netlist and SPEF. The top
is timed flat, with each slice instance through the slice's netlist and SPEF
(``read_spef -path``), so its model holds the slices' inside and not their
views. A first version wrote the top from its database, with the slices as
their Liberty views. Its check (run handoff-check-0) missed flat timing at the
slow corner on six ports whose paths end inside a slice. The slice's scalar setup and hold arcs do not
follow the slew that the top's long wires bring to its pins:

.. list-table::
   :header-rows: 1

   * - port, slow corner
     - flat
     - top model on slice views
     - top model, flat
   * - ``scan_in[1]`` hold slack
     - -0.428 ns
     - -0.821 ns
     - -0.428 ns
   * - ``scan_in[7]`` setup slack
     - 9.892 ns
     - 10.246 ns
     - 9.892 ns
   * - ``rst_n`` setup slack
     - 8.941 ns
     - 9.248 ns
     - 8.941 ns

The model is written without input drivers or output loads. A timed output
load stays in the output stage's delay when ``write_timing_model`` sets the
loads aside, so that it counts twice. On the slice this put 46 ps on the
outputs at the slow corner (``cand_busy`` 2.2085 ns against 2.1623 ns flat).
``flow/tcl/abstract.tcl`` escapes it only because it reads its SPEF after the
SDC. ``write_timing_model`` also gives the cell the sum of its cells' area and
ends that line without a semicolon, so the generator writes the outline's area
(816,541.690 um2 and 7,779,969.389 um2) with one.

The slice's hand-off Liberty matches the views in ``SLICE_RESULTS`` that the
top is built against within 0.3 ps on every arc the two share. It has no
VDD and VSS pins, and no setup or hold arcs on ``scan_en``, which the
functional mode holds at 0.

The abstract starts from ``write_abstract_lef -bloat_occupied_layers``. Each
pin on the outline gets a notch cut from its layer's obstruction, 0.5 um clear
of the pin on both sides and out to the outline, and ending at the pin's inner
edge. The router's access jogs run inside these notches, beside the pins, so
every shape drawn in a notch other than the pin is put back into the
obstruction, taken from an exact abstract (``-bloat_factor 0``). The slice's
Metal2 obstruction then has 248 rectangles, Metal4 166. The notches of
``flow/tcl/abstract.tcl`` also reach 0.5 um above each pin and keep no drawn
shape, so the abstract that the top is built against leaves 151 pieces of
Metal2 (16.4 um2) and 142 of Metal4 (13.8 um2) of the slice's own wiring
outside its obstruction (case ``lef_flow_abstract`` below). The TopMetal2
straps of VDD and VSS at the top lie under the obstruction, as the slice's
TopMetal1 straps do.

The SDC files are read with the clock tree built, on the routed database with
the SPEF, and with both corners loaded. Their port delays therefore carry a
``-reference_pin`` on a register inside the block, which holds with the
netlist but not with the Liberty model.

The checks
----------

Each check prints one line, and the script ends with ``check_handoff: PASS``
or ``FAIL``. A missing view, a tool that does not run, a table without its
end line, a line of LEF or Liberty that the readers do not know, and a crash
of the script are failures.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - held to
   * - ``lef pins``
     - the database's pins (``flow/tcl/handoff_check_pins.tcl``): names,
       direction, use, every rectangle on its layer, the outline's size
   * - ``lef layout``
     - the GDS: a byte copy of the signed-off file, one top cell, the outline
       on DIEAREA, every pin rectangle as a shape on the layer's pin datatype
       and each pin's label on the label datatype inside it, both read from
       the platform's ``sg13g2.map`` (datatype 2 and 25; the flow's GDS has
       nothing on datatype 16)
   * - ``lef obstructions``
     - everything drawn on each metal lies under the obstruction or a pin of
       that layer, and no obstruction overlaps a pin on the outline
   * - ``netlist``
     - its ports against the database's signal pins; linked without a black
       box, at the top with four slices from the slice's netlist
   * - ``spef``
     - every loaded driver annotated in the flat session, at the top through
       the slice's SPEF under each instance
   * - ``liberty``
     - its pins against the netlist's ports, and every arc read
   * - ``liberty timing``
     - the port slacks of the model against flat timing, at slow and fast,
       within 2% of the period (0.200 ns)
   * - ``sdc``
     - the same setup and hold WNS and TNS at slow and fast as the committed
       SDC read with ``SIGNOFF_MODE``, to 1 ps, and no name that matches
       nothing

Flat timing means the slice alone with its own SPEF, and the top with all
four slices flat. ``flow/tcl/handoff_check_ports.tcl`` runs the same
constraints on the flat netlist and on a wrapper with the model as its only
instance: the committed SDC in the functional mode with the clock propagated,
and the conditions that ``write_timing_model`` works under (no drivers,
loads, derates or uncertainty, every other port at the clock edge). For each
input we take the worst setup and hold slack of the paths from it, and for
each output the worst setup and hold slack to it. The first two test the
model's setup and hold arcs against its clock pin, the others its
clock-to-output arcs. An output's hold slack compares its earliest arrival,
which the model can only give where the earliest and latest paths to the port
are the same; they are on every output of both levels. The bound on ``rst_n``
is left out in both
sessions, because it ignores clock latency, which a model's setup arc against
the clock pin has already counted in. On the slice alone the bound reads 2.109
ns of slack flat and 3.688 ns on the model at the slow corner, 1.58 ns apart,
which is the slice's clock latency. It follows that the top's timing with
the slice views reads the reset bound into the slices that much too well, and
that only flat timing shows it.

Results
-------

Run handoff-1: ``make handoff TOP_VARIANT=tall_e`` from an empty
``build/handoff`` took 7 min 15 s, run handoff-check-1:
``make check-handoff TOP_VARIANT=tall_e`` took 2 min 38 s with four sessions at
a time. All 28 lines passed::

   PASS siena_slice lef obstructions: the layout of Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 lies under the obstructions and pins, every pin on the outline is clear
   PASS siena_slice liberty timing slow: 549 port slacks within +0.000 ns (cand_drift[1] hold) of flat timing, limit 0.200 ns
   PASS siena_acq lef pins: 170 pins as in the database, supplies VDD VDDA VSS VSSA
   PASS siena_acq netlist: 166 ports as the database's signal pins, 134137 instances linked with 4 slices from the slice's netlist
   PASS siena_acq liberty timing slow: 305 port slacks within +0.000 ns (reg_rdata[1] hold) of flat timing, limit 0.200 ns
   PASS siena_acq sdc func: the same slack as the committed SDC (slow setup -3.000, slow hold -0.059, fast setup 3.504, fast hold 0.000 ns)
   check_handoff: PASS (gds, lef, liberty, netlist, spef, sdc of siena_slice, siena_acq in build/handoff)

The models agree with flat timing to 0.3 ps at both levels and corners.

Broken copies
-------------

Each case in ``build/handoff_test/CASE`` links every view of ``build/handoff``
but one, which is changed as below, and runs the check for one level with
``--only`` on the group concerned. Every case failed as intended.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - case
     - change
     - result
   * - ``lef_pin_moved``
     - slice pin ``bc_data[4]`` moved 0.48 um
     - FAIL lef pins, lef layout (1 missing, 1 extra pin shape on Metal2),
       lef obstructions
   * - ``lef_renamed``
     - slice pin ``bc_data[5]`` renamed
     - FAIL lef pins (``bc_data[500] only in the LEF``), lef layout
   * - ``lef_flow_abstract``
     - the slice abstract from ``SLICE_RESULTS``
     - FAIL lef obstructions (Metal2 and Metal4 drawn outside it)
   * - ``lef_layer_dropped``
     - slice obstruction on Metal3 removed
     - FAIL lef obstructions
   * - ``lef_no_notch``
     - top obstruction on TopMetal2 over the whole block
     - FAIL lef obstructions (VDDA and VSSA under it)
   * - ``lef_unparsed``
     - ``SYMMETRY X Y ;`` added
     - FAIL lef (unparsed line 11)
   * - ``gds_label``
     - slice label ``bc_data[4]`` renamed in the GDS
     - FAIL lef layout (not a copy, label on no pin, pin without label)
   * - ``lib_arc``
     - top slow ``reg_req`` setup arc 0.5 ns larger
     - FAIL liberty timing slow (``reg_req setup: 9.726 ns flat, 9.226 ns
       in the model``)
   * - ``lib_pin``
     - slice fast pin ``cand_valid`` renamed
     - FAIL liberty fast, liberty timing fast
   * - ``lib_syntax``
     - slice slow, one semicolon removed
     - FAIL liberty slow (line 122), liberty timing slow
   * - ``netlist_port``
     - slice port ``cand_valid`` renamed in the netlist
     - FAIL netlist
   * - ``spef_net``
     - slice SPEF without net ``*594``
     - FAIL spef slow and fast (1 loaded driver without parasitics)
   * - ``sdc_period``
     - slice func period 10.5 ns
     - FAIL sdc func (slow setup WNS 1.688 against 1.204 ns)
   * - ``sdc_unmatched``
     - slice shift, one port misnamed
     - FAIL sdc shift (``port 'bc_valid_x' not found``, hold WNS 0.283
       against 0.243 ns)
   * - ``missing``
     - slice typical Liberty removed
     - FAIL views

One more run had openroad and sta off the path: it failed with ``database
pins: no table``.

Not checked
-----------

The typical Liberty files are written but compared with nothing, and the
models' clock-tree latency arcs (``min_clock_tree_path``,
``max_clock_tree_path``) are read but not compared with the tree. The models
have no ``pg_pin`` groups. No chip-level route was tried
against the abstracts, and the abstracts were not run through DRC. The top's
default ``TOP_VARIANT`` in the flow is ``base``, so the views of the layout
signed off today need ``TOP_VARIANT=tall_e``.

Release 1.0 (run top-tall-release-handoff-1)
--------------------------------------------

``make handoff`` and ``make check-handoff`` on release 1.0's layouts
(``6_final`` of both levels): every check passed. The Liberty models' port
slacks agree with flat timing to a picosecond:

::

   PASS siena_slice liberty timing slow: 549 port slacks within +0.001 ns (cand_drift[4] hold) of flat timing, limit 0.200 ns
   PASS siena_acq liberty timing slow: 305 port slacks within -0.000 ns (reg_rdata[30] setup) of flat timing, limit 0.200 ns
   PASS siena_acq liberty timing fast: 305 port slacks within +0.001 ns (scan_out[7] hold) of flat timing, limit 0.200 ns
   check_handoff: PASS (gds, lef, liberty, netlist, spef, sdc of siena_slice, siena_acq in build/handoff)

The broken copies were not run again on these views.

Layout with guard diodes (run top-tall-diodes-handoff-1)
--------------------------------------------------------

``make -j3 TOP_VARIANT=tall handoff`` (about five minutes) and ``make
TOP_VARIANT=tall check-handoff`` at commit 6b07323, on the layouts of
``slice-diodes-build-1`` and ``top-tall-diodes-fix-1`` (signed off as
``slice-signoff-8`` and, SIGNOFF OPEN, ``top-tall-diodes-signoff-2``): all
28 checks passed. The Liberty models' port slacks agree with flat timing to
a picosecond:

::

   PASS siena_slice liberty timing slow: 549 port slacks within +0.000 ns (cand_drift[13] hold) of flat timing, limit 0.200 ns
   PASS siena_slice liberty timing fast: 549 port slacks within +0.000 ns (bc_data[113] setup) of flat timing, limit 0.200 ns
   PASS siena_acq netlist: 166 ports as the database's signal pins, 136909 instances linked with 4 slices from the slice's netlist
   PASS siena_acq liberty timing slow: 305 port slacks within +0.000 ns (res_data[38] hold) of flat timing, limit 0.200 ns
   PASS siena_acq liberty timing fast: 305 port slacks within +0.000 ns (reg_ack setup) of flat timing, limit 0.200 ns
   PASS siena_acq sdc func: the same slack as the committed SDC (slow setup 0.344, slow hold 0.125, fast setup 3.693, fast hold 0.037 ns)
   check_handoff: PASS (gds, lef, liberty, netlist, spef, sdc of siena_slice, siena_acq in build/handoff)

The SDC check's slacks come from the hand-off's own session on the
platform's extraction and are not sign-off's (+0.034 ns setup at the slow
corner). The broken copies were not run again on these views.
