Top port skew of core_clk: port registers aligned by leaf
=========================================================

The last clean-checkout sign-off (``runs/2026-12-25-release-to-gds.rst``)
gave::

    clocks:port_skew/func/SS/core_clk  54.1 ps, limit 47.05 ps
    92 of 454 port registers over, u_output.chan_data[44] at 314.6 ps, mean 368.7 ps

Diagnosis
---------

The register tree is an H-tree from a root buffer at the die centre. Most
of the 3,768 registers sit in the head and the west spine, so the west
branches are loaded and slow, and they set the mean. The east half carries
few registers (the east spine, ``u_output``, the pass-through regions) and
is fast. On the final layout at SS:

.. list-table::
   :header-rows: 1

   * - Tree level
     - East, to ``chan_data[44]``
     - West, the head
   * - 2
     - 214.3 ps
     - 237.1 ps
   * - 3
     - 252.7 ps
     - 306.8 ps
   * - 5
     - 284.7 ps
     - 350.6 ps
   * - leaf
     - 314.4 ps
     -

So the output bus came 54 ps before the mean. Chain ends in the head were
late instead: ``u_ring0.joined[19]`` hung on a leaf 85 um from its driver,
and that level alone took 69 ps (+51 ps on the mean).

Fix
---

After the tree is built, ``flow/nlc_top/cts.tcl`` finds the registers on
port paths (535, of which 449 on core_clk) and groups them by leaf. A set
more than 15 ps after the mean moves onto a buffer of its own fed one level
up, beside that level's driver. An earlier set gets BUFx12 buffers in front,
up to six rounds, until it is within 15 ps at SS. A variant that placed the
moved-up buffers halfway to their registers cured a 61.5 ps clock slew at
one register, but left shift-mode hold at -93.4 ps at SS on
``u_ring0.joined[17]/SE``, where hold repair inserted nothing (RSZ-0064),
so it was dropped.

.. list-table:: Port-register arrival at SS after the tree, offset from the mean
   :header-rows: 1

   * - Group
     - Last run
     - Trial on its placement
   * - ``chan_data``, ``chan_valid``
     - -43.3 to -38.5 ps
     - -1.4 to +4.6 ps
   * - ``peer_in``
     - -36.4 to -34.9 ps
     - +5.1 to +7.2 ps
   * - ``peer_out``
     - +5.4 to +7.2 ps
     - +1.7 to +3.5 ps
   * - ``adc_data``, ``adc_valid``
     - +2.7 to +41.0 ps
     - -10.8 to +0.4 ps
   * - scan_out registers
     - -43.1 to +52.8 ps
     - -13.6 to +9.6 ps
   * - worst, SS and FF
     - 52.8 and 41.7 ps
     - 13.6 and 13.8 ps

The trial took 66 buffers and 236 more hold buffers at the tree stage
(222 at pass-through stage A and 100 at the output, against 113 and 5),
since those registers are clocked later now.

Result
------

In the closure run (``runs/2026-12-26-top-closure-run.rst``) the tree stage
took 67 port-register buffers and reported a worst leaf offset of 14.3 ps
at SS. Its detailed route was stopped, so the sign-off's port skew has not
been judged on the new tree, and the item stays open in
``signoff/pending``.

Release run
-----------

The release run (``runs/2026-12-26-top-release-run.rst``) routed a top with the aligned tree, and the
sign-off read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Last sign-off (``d34c17a``)
     - Release run
   * - SS
     - 54.1 ps, 92 of 454 registers over
     - 59.9 ps, 2 of 455 over (``u_ring2.joined[93]`` at 441.9 ps, mean 382.0 ps)
   * - TT
     - pass
     - 48.1 ps, 1 of 455 over (the same register)
   * - FF
     - pass
     - 41.7 ps, pass

The alignment took the spread of the port registers in from 92 registers
over to one late leaf, which is still over at SS and TT. The item stays
open in ``signoff/pending``.
