Top with port buffers, congestion at the channel mouth
======================================================

The first run with a buffer at every port and the rebuilt reset bypasses (see
the ECO that left shorts) stopped in global routing:

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 132% near (21.7, 136.8) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The crowded gcells ran along the lower edge of the middle channel's mouth, at
x 22.8 to 26.8 um and y 137.9 to 140.8 um, three tracks over their capacity of
12 to 36. The soft blockage at the mouth had kept its box clear of the halo
rows beside lane 0's corner, so global placement filled those rows instead,
with the splitter's gates and the new input buffers of the pixel link.

The soft blockage now spans the whole height of the channel at its mouth,
halo rows included, which a soft blockage may cover although they hold the
lanes' end caps. The next run routed globally without overflow and in detail
without a violation in the first call of the router.

=====================================  ===============  ===============
Figure                                 Stopped run      Next run
=====================================  ===============  ===============
Global-route overflow                  240 edges        0
Setup WNS at global route              (not reached)    -33.6 ps
Setup TNS at global route              (not reached)    -66.1 ps
Hold WNS at global route, fast                          +7.4 ps
Router violations after one call                        0
Hold buffers, share of cell area                        2.8%
=====================================  ===============  ===============

The reset bypasses were rebuilt in the same run. Synthesis maps the bypass to
an OA222 that carries the redundant term (pin or synchronizer), through which
sign-off's crossing check saw the raw core and APB resets reach 530 and 456
registers. The floorplan stage now replaces each bypass with an AO22 of the same
function under the same name.
