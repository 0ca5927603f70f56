Slice synthesis and the choice of ENGINES
=========================================

The slice was synthesized at full size from its RTL as first written, with
``ENGINES = 12`` in ``siena_pkg``, through ORFS with the slow corner's Liberty,
``ABC_AREA = 1`` and hierarchical synthesis (``make synth-slice``). The count
is taken without the buffers that ABC leaves, since the floorplan removes them
before anything else.

::

       23709 3.97E+05 cells
        1048 7.61E+03   sg13g2_buf_1
         241 2.19E+03   sg13g2_buf_2
         151 2.19E+03   sg13g2_buf_4
         143  3372.97   sg13g2_buf_8
          46  2086.56   sg13g2_buf_16
        3254 1.59E+05   sg13g2_dfrbpq_1
          46 1.42E+03   sg13g2_slgcp_1
           1 4.95E+04   RM_IHPSG13_1P_256x32_c2_bm_bist

=================================  ============
figure                             ENGINES = 12
=================================  ============
cells, with ABC buffers            23,709
ABC buffers                        1,629
cells, without buffers             22,080
standard-cell area, no buffers     330,900 um2
flops                              3,254
after scan replacement             378,054 um2
=================================  ============

Before this run, a quicker Yosys count of the slice RTL (generic ``synth``,
``abc`` against the typical Liberty, SRAM as a black box, no buffering) was
taken at several engine counts to choose ``ENGINES``:

=========  ======  =====  ===========  ============
ENGINES    cells   flops  clock gates  area (um2)
=========  ======  =====  ===========  ============
12         17,171  3,250  46           304,000
13         17,867  3,386  49           316,900
16         19,294  3,692  58           342,600
20         21,599  4,172  70           384,900
=========  ======  =====  ===========  ============

Twelve engines come nearest the estimate of 17,000 cells, so ``siena_pkg``
sets ``ENGINES = 12`` (eleven coarse passes, blocks of twelve symbols). The
ORFS synthesis above, with ``ABC_AREA = 1`` against the slow corner, counts
22,080 cells without ABC's buffers at that value, 30% over the estimate, as
the design review's DR8 expected. The engines were flattened into the slice's
own module (each is below the 2,000-gate keep size), so their share can't be
read from this report. The placement in ``slice_place.rst`` is at twelve
engines.
