Slice first synthesis at ENGINES = 16
=====================================

The slice was synthesized at full size from its RTL as first written, with
``ENGINES = 16`` in ``siena_pkg``, through ORFS with the slow corner's Liberty,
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
figure                             ENGINES = 16
=================================  ============
cells, with ABC buffers            23,709
ABC buffers                        1,629
cells, without buffers             22,080
standard-cell area, no buffers     330,900 um2
flops                              3,254
after scan replacement             378,054 um2
=================================  ============

The count is 5,100 cells over the estimate of 17,000, so the slice
is about 30% larger than estimated, as the design review's DR8 expected. The
engines were flattened into the slice's own module (each is below the
2,000-gate keep size), so their share can't be read from this report. The
choice of ``ENGINES`` from 12 to 20 belongs to the slice RTL, and the count at
the chosen value is to be added here when that synthesis has run. Until then
the floorplan and placement below are at 16.

Not checked: the count at any other engine count.
