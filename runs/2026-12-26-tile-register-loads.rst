Register loads of the tile after placement and on the final layout
==================================================================

``make load-report`` counts the loads of every tile register on the placed
tile (``3_place.odb``) and on the final one (``6_final.odb``). A load is a
cell input that the register's output reaches through buffers and inverters
alone, and clock, scan and reset pins are not loads. The count is the one
that the clone stage, the flow's load reports and ``make check-loads`` use
(``flow/scripts/register_loads.tcl``), and the control registers that
``flow/nlc_tile/load.tcl`` lists are exempt from the limit of 16. The
reports are ``$(BUILD)/reports/load_report_3_place.txt`` and
``load_report_6_final.txt``, every datapath register with its count.

It ran in the release run (``runs/2026-12-26-top-release-run.rst``), in
``make signoff`` from a clean checkout of ``abfecd1``, on the final tile
(layout of ``d34c17a``, unchanged since), and took 24 s. It gave the same
figures as a first run on copies of that tile in a scratch build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Final
   * - Registers
     - 2,245
     - 2,245
   * - Datapath registers
     - 2,175
     - 2,175
   * - Clones among them, and the registers they copy
     - 338 of 261
     - 338 of 261
   * - Control registers, exempt
     - 70
     - 70
   * - Most loads of a datapath register
     - 16
     - 16
   * - Datapath registers at 16 loads
     - 46
     - 46

The two reports are the same line for line below their first line. No
register was cloned after placement, and the clock tree, repair and hold
buffers changed no count, since buffers are counted through.

Datapath registers by load count, from either report:

.. code-block:: text

    loads  registers
        1        731
        2        192
        3         84
        4         65
        5         77
        6         37
        7         20
        8         31
        9         74
       10         56
       11        107
       12        417
       13        142
       14         62
       15         34
       16         46

The 46 registers at 16 loads are 16 coefficient pin registers (4 of them
clones), 16 stage 6 factor registers (4 clones), 8 stage 4 factor registers,
4 stage 6 rounded products (1 clone) and 2 stage 10 enables (1 clone).
The first lines of the final report:

.. code-block:: text

    16  pin_coefficient[15]$_DFF_P_
    16  pin_coefficient[22]$_DFF_P_
    16  pin_coefficient[24]$_DFF_P_
    16  pin_coefficient[31]$_DFF_P_
    16  pin_coefficient[38]$_DFF_P_

The clone stage made 338 copies, against the plan's budget of about 500:
96 of stage 8 basis bits (two each), 76 of coefficient pin registers, 64 of
stage 4 factor bits, 40 of stage 6 factors, 32 of stage 6 rounded products,
8 of stage 6 order bits, 8 of accumulator bits, 4 of term enables, 4 of
delayed basis bits, and 6 of ``out_data[13]``, the sign of the output, which
every accumulator reads. The window bits (``stage3_feed``) drive 12 or 13
loads each at four terms, so none needed a copy.

The control registers drive up to 240 loads (``pin_select``), as the flow's
own load reports show. Their fan-out is buffered, not cloned.
