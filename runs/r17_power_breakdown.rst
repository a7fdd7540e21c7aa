r17 power breakdown of release 1.0
==================================

This record gives the power of release 1.0 (commit 61354b3) by level, by unit and by class at the
workload, and the clock gating of each unit's flops. It is the reason for every RTL change of
release 1.1.

What was run
------------

- ``scripts/power_breakdown.py`` on the sign-off output folders of run r16
  (``build/signoff/bci_slice`` and ``build/signoff/goldeye_bci`` of the clean clone of 61354b3).
  It reads the sign-off power check's own per-instance figures (``power/instances.tsv``: func
  mode, TT corner, routed SPEF, the testbench's ``workload`` run), the activity that the check
  annotated (``activity/activity.tcl``: toggles a second and duty of every pin) and the level's
  figures in ``report.json``. A unit is the first level of the instance name; clock tree buffers
  count to the unit of the gated net they drive, and the level's own tree to ``(level)``. A flop
  counts as gated when its clock pin toggles below the clock port's rate. The script fails on a
  missing file, an unparsed line or a sum that does not come back to the instances' total; it was
  seen failing on a missing folder.
- ``scripts/register_classes.sh bci_slice`` on the RTL of 61354b3: Yosys (read_slang, proc,
  opt_dff, flatten) counts each unit's flop bits clocked straight from ``clk`` without and with a
  hold multiplexer, and those behind a ``bci_clock_gate``. A unit's output register counts to the
  level when Yosys keeps the level's wire name for it.

Nothing was rebuilt for this record: the figures are those that sign-off computed in r16, which
equal r15's to the last digit.

By level
--------

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - of which
   * - ``bci_slice``
     - 34.11
     - SRAM banks 22.04 (estimate: 12.04 from the SRAM view's clock-pin energy, whatever
       ``ce_in`` does, and a fixed 2.5 mW a bank); standard cells 12.07
   * - ``goldeye_bci``
     - 285.14
     - eight slices 272.88; the top's own cells 12.26

By class, ``bci_slice`` (mW): macro 12.041 (plus the fixed 10.0), sequential 5.494, clock gates
0.019, clock tree 2.313, combinational 4.242, leakage included in each. The sequential power is
nearly all internal power at the flops' clock pins: a scan flop clocked at every edge takes about
1.27 uW here whether its data moves or not.

By class, ``goldeye_bci`` own cells (mW): sequential 3.009, clock gates 0.051, clock tree 1.967,
combinational 7.235.

By unit, ``bci_slice``
----------------------

``seq`` is the flops' power, ``tree`` the clock buffers', ``flops`` the unit's flops in the routed
netlist, ``gated`` those with a gated clock pin, ``clk duty`` their mean clock edges a cycle and
``Q chg/cyc`` how often their outputs change a cycle.

.. code-block:: text

   unit                  total    macro     seq   gate   tree    comb    block  flops  gated clk duty Q chg/cyc
   u_store              13.191   12.041   0.668  0.003  0.002   0.476    0.000   1393   1120    0.204    0.0207
   u_barycentric         3.656    0.000   2.979  0.000  0.000   0.677    0.000   2303      0    1.000    0.0157
   (level)               3.021    0.000   0.000  0.000  2.308   0.713    0.000      0      0    0.000    0.0000
   u_lane                2.658    0.000   0.668  0.000  0.000   1.990    0.000    359      0    1.000    0.1418
   u_control             1.077    0.000   0.866  0.001  0.000   0.210    0.000    779    228    0.707    0.0488
   u_buffer              0.371    0.000   0.189  0.011  0.002   0.169    0.000   2029   1920    0.058    0.0011
   u_queue               0.137    0.000   0.125  0.003  0.001   0.007    0.000    621    558    0.117    0.0031

SRAM banks (chip enable duty, clock edges a cycle, Liberty power mW, before the fixed 2.5 mW):

.. code-block:: text

     u_store/u_banks.g_bank[0].u_sram.u_macro                      0.212  1.000  3.0116
     u_store/u_banks.g_bank[1].u_sram.u_macro                      0.181  1.000  3.0120
     u_store/u_banks.g_bank[2].u_sram.u_macro                      0.181  1.000  3.0098
     u_store/u_banks.g_bank[3].u_sram.u_macro                      0.181  1.000  3.0080

The 43 clock gates of the slice (25 in the barycentric buffer for the pixel and difference words
of its five entries, 8 in the write queue, 7 in the quad queue and 3 in the half queue) have
enables high 0.0 to 2.4% of the time. The mean clock edges a cycle of each unit's flops, gated and
free together, are 0.058 in the buffer, 0.117 in the quad queue and 0.204 in the store.

Register classes, ``bci_slice`` RTL (flop bits):

.. code-block:: text

   unit              clk, no hold  clk, hold mux   gated    all
   (level)                    344            102     321    767
   u_barycentric             1074            256       0   1330
   u_buffer                     0             20    1920   1940
   u_control                   57             88     228    373
   u_lane                     231              0       0    231
   u_queue                     48              6     237    291
   u_store                    197             70    1120   1387
   total                     1951            542    3826   6319

By unit, ``goldeye_bci`` own cells
----------------------------------

.. code-block:: text

   unit                  total    macro     seq   gate   tree    comb    block  flops  gated clk duty Q chg/cyc
   (level)               4.601    0.000   0.012  0.000  1.822   2.767    0.000      9      0    1.000    0.0001
   u_steering            2.514    0.000   0.695  0.006  0.040   1.774    0.000    462    394    0.762    0.1473
   u_gather              2.368    0.000   0.611  0.000  0.000   1.757    0.000    310      0    1.000    0.1874
   u_router              2.102    0.000   1.191  0.020  0.092   0.799    0.000    969    296    0.840    0.0419
   u_allocator           0.349    0.000   0.274  0.021  0.004   0.050    0.000    832    632    0.245    0.0028
   u_registers           0.175    0.000   0.166  0.000  0.000   0.008    0.000    254    156    0.469    0.0119
   u_intake              0.149    0.000   0.058  0.003  0.009   0.079    0.000    144    133    0.264    0.0172
   u_clk_reset_sync      0.003    0.000   0.003  0.000  0.000   0.000    0.000      2      0    1.000    0.0001
   u_reg_reset_sync      0.000    0.000   0.000  0.000  0.000   0.000    0.000      2      2    0.189    0.0001

Where the power goes, and what release 1.1 changes
--------------------------------------------------

1. The SRAM banks: every bank is clocked at every edge (1.000 edges a cycle), while its chip
   enable is high in 18.1 to 21.2% of cycles. The view's clock-pin energy is the largest single
   item of the slice, 12.04 mW. A clock gate per bank, enabled by the chip enable, leaves about a
   fifth of the edges. Since that energy ignores ``ce_in`` in the view, the saving is an estimate
   that a compiled macro would mostly make by its chip enable alone.
2. The barycentric unit: 2,303 flops, all clocked at every edge, whose outputs change in 1.6% of
   cycles, take 2.98 mW, a quarter of the slice's standard-cell power. Quads arrive about once in
   41 cycles (``quad_valid`` duty 2.4%) and the unit's datapath holds a quad for 21 cycles, in
   three stretches (front, middle and back) of 10, 14 and 9 cycles. A clock gate for each stretch,
   enabled by the quad timing that the unit already keeps, clocks each group only while a quad is
   in it.
3. The slice control's pass operands (``lane_d1``, ``lane_d2``, ``lane_a0``, 96 bits) and held
   pixels (``hold_first``, ``hold_second``, 64 bits) keep their value through hold multiplexers
   on the free clock. A clock gate for each, enabled by the condition that already selects the
   load, serves 96 and 64 flops.
4. Left as they are, with the reason:
   - the lane (359 flops, 1.99 mW combinational) does real work: its outputs change in 14% of
     cycles, and its inputs are registers that change only with a pass, so no operand isolation
     pays there;
   - the store's per-slot flags (``planes_in``, ``setup_complete``, 64 bits with synchronous
     reset) and the port input registers (``write_data_q`` 128 bits, the quad and request input
     registers) take 0.3 mW together; the input registers load from the ports at every edge by
     the interface's timing, and gating them would change what they hold between transfers;
   - the top's own cells (12.26 mW of 285.14): the gather and steering move data at 15 to 19% of
     their bits a cycle, and the router's and allocator's holding registers are already gated
     (enable duties under 1%). The top's clock tree, 1.97 mW, is left as built.
