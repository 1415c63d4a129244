Top setup at SS in functional mode
==================================

The last clean-checkout sign-off (``runs/2026-12-25-release-to-gds.rst``)
gave::

    slack:setup/func/SS         -80.3 ps  scan_in[13] to u_tile3/scan_in[1], 61 endpoints, TNS -1,114 ps
    slack:output_setup/func/SS  -49.7 ps  u_tile3/scan_out[1] to scan_out[13]

and flat timing -179.4 ps at SS through the same scan input. The
functional paths of ``u_kernel_ctrl`` missed by up to 50.6 ps
(``set_change_busy`` to ``data_word[121]``).

East tiles' scan paths
----------------------

The setup repairs of the tree and global-route stages had removed 14 of
the spine's repeaters (9, then 5), since a longer unbuffered wire looked
faster under estimated parasitics, and 9 tile scan inputs were left with
150 to 303 um of wire after their last repeater. ``flow/nlc_top/detail.tcl``
now marks the 160 spine buffers dont_touch once they are placed (their
supplies are connected first, since global_connect skips a marked cell).

A trial with every repeater kept (and a hold margin of 15 ps at global
route) still read -59.7 ps at global route on the same kind of path::

    470.0  878.8 v input external delay
     24.0  907.7 v input945/Y (BUFx12f_ASAP7_75t_L)
     76.7  984.4 v spine_u_tile3_scan_in_06867/Y (BUFx12f_ASAP7_75t_L)
     45.0 1029.3 v spine_u_tile3_scan_in_0_16870/Y (BUFx12f_ASAP7_75t_L)
     61.6 1091.0 v spine_u_tile3_scan_in_0_26869/Y (BUFx12f_ASAP7_75t_L)
     51.8 1142.8 v spine_u_tile3_scan_in_0_36868/Y (BUFx12f_ASAP7_75t_L)
      9.0 1151.8 v u_tile3/scan_in[0] (nlc_tile)
                 ...
            1092.1   data required time
            -59.7   slack (VIOLATED)

The port's budget of 470 ps counts from the mean register arrival
(408.8 ps), while the tile's clock pin is reached at 168 ps, so about
190 ps remain for 260 um of spine, and four repeaters take 264 ps. These
paths only matter in shift mode: in functional mode ``scan_en`` is held
low, and the tile's scan_in pins reach only SI pins of flip-flops whose SE
follows ``scan_en``. The tile's view carries its SI setup arcs without that
condition. So the functional SDC makes setup false from the scan_in ports
through the tiles' scan_in pins, and from the tiles' scan_out pins to the
scan_out ports, and keeps hold. Shift mode times both at its own period.
``make check-scan-paths`` proves the structure on the final databases of
both levels and fails on each of four broken copies
(``make check-scan-paths-negative``). With the exceptions, the trial's
worst setup slack at global route went from -59.7 to +10.8 ps.

Kernel controller
-----------------

The path from ``set_change_busy`` ran 205 um east through four wire
buffers to ``u_lms``, which forms ``lms_boundary = epoch_last &&
!set_change_busy`` at x = 156 um, and back to the start logic in the head
(195 ps in the buffers). ``set_change_busy`` is low in every cycle that the
controller is in IDLE, so the start test now reads ``epoch_last`` alone
(RTL change of ``ceef206``). The bench passes on the new RTL, and synthesis
gives 19,836 cells and the same outline.

Global route of the closing run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - detailed placement (ideal clocks), last run
     - -23.5 ps
     - 
   * - detailed placement, this run
     - +5.9 ps
     - 
   * - clock tree, last run and this run
     - -40.5 ps, +13.4 ps
     - +5.2 ps, +3.1 ps
   * - global route, last run and this run
     - -10.9 ps, -41.3 ps
     - +4.4 ps, -7.1 ps

The worst paths at global route are in the rings
(``u_ring3.stage1_shift[0]`` to ``u_ring3.ring_word[90]``, -41.3 ps, and
two more at -25.5 and -21.6 ps): a select register drives its muxes through
five buffers, and the capture register hangs 105 ps earlier on the tree
than the launch register. The last run's sign-off had the same paths at
-33.7 and -26.2 ps.

Result
------

Setup at SS is met at detailed placement (+5.9 ps) and after the tree
(+13.4 ps) but not at global route (-41.3 ps on the ring paths above), and
the closure run reached no sign-off (``runs/2026-12-26-top-closure-run.rst``).
The setup items stay open in ``signoff/pending``.

Release run
-----------

The release run (``runs/2026-12-26-top-release-run.rst``) read -6.1 ps at global route and -59.7 ps on the
routed wires, at 11 ring paths (``u_ring3.stage1_shift[0]`` to
``u_ring3.ring_word[91]``, capture clocked about 98 ps before launch). The
scan paths of the last sign-off (-80.3 ps) and the output setup row are
gone. The ECO stage's setup repair could not be routed, so the sign-off
read the routed database: ``setup/func/SS: -0.059736 ns``, 11 of 12,138
endpoints. The item stays open in ``signoff/pending``.
