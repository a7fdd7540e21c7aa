r13 Surviving mutants and the unreached line
============================================

The mutant checks of both levels passed before this run, at 26 of 30 and 18 of 20 mutants caught
in the slice and 30 of 30 and 19 of 20 in the top, and the top's coverage missed one line. This
run answers each survivor and the line, with no change to the RTL. The place and change of each
survivor were first checked against the mutated netlist of the previous mutant runs, by following
each mutant's select bit to the cell that it changes. Two places differ from their first
description: mutant 21 lies in the adder of ``rtl/fp/bci_fp32_add.sv`` (instance
``u_lane.u_value``), and mutants 16, 17 and 20 each touch one pair of write queue entries (16: sub
bank 0's pick of entry 5 against entry 2; 17: entry 5 against entry 2 in every sub-bank; 20: entry
4 against entry 2).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``bci_slice`` mutants, all
     - 26 of 30, 86.7%
     - 26 of 30, 86.7%
   * - ``bci_slice`` mutants, control
     - 18 of 20, 90%
     - 18 of 20, 90%
   * - ``goldeye_bci`` mutants, all
     - 30 of 30, 100%
     - 30 of 30, 100%
   * - ``goldeye_bci`` mutants, control
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - ``bci_slice`` coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - ``goldeye_bci`` coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - bench runs, both levels
     - 12 of 12 pass
     - 12 of 12 pass, 10.7 s of simulation at the top
   * - workload, derivative, latency figures
     - 8.000, 6.000, 14
     - 8.000, 6.000, 14

The mutant figures did not move, because no survivor can be caught by a run that keeps to the
interface document. The answers are in the specification (Verification, Surviving mutants). In
short:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - slice 16, 17, 20
     - unreachable: beats for one word pair stand at least four queue entries apart; the store
       checks pass over all twelve runs at a least distance of 4, and fire at 3 and 2
   * - slice 21
     - proved equivalent (exit 0 in 1 s); the caught mutant 13 of the same adder is found
       different (exit 1)
   * - slice 94, 99
     - argued only; a proof of 99 under a view of its environment found no difference but gave no
       answer
   * - top 90
     - reached only while ``reg_rst_n`` cuts an access, with an outcome that the interface allows;
       the bench now checks the four-phase rule
   * - top, ``bci_clk_registers`` line 103
     - unreachable; the ``registers`` run now fails if an unused address crosses to ``clk``

Commands
--------

From the project root, with the bench as it now stands::

  signoff run signoff/bci_slice.toml --only lock,design,bench -j 3 --out build/mut/bench_slice
  signoff run signoff/goldeye_bci.toml --only lock,design,bench -j 3 --out build/mut/bench_top
  signoff run signoff/bci_slice.toml --only mutants -j 3 --out build/mut/mutants_bci_slice
  signoff run signoff/goldeye_bci.toml --only mutants -j 3 --out build/mut/mutants_goldeye_bci
  signoff run signoff/bci_slice.toml --only coverage -j 3 --out build/mut/coverage_slice
  signoff run signoff/goldeye_bci.toml --only coverage -j 3 --out build/mut/coverage_top
  tools/mutant_proof.sh --view tests/cases/mutants/bci_fp32_add_transparent_stage.patch \
    bci_slice bci_fp32_add tests/cases/mutants/bci_slice_21.patch build/mut/proof/bci_slice_21
  tools/mutant_proof.sh --expect-difference --view tests/cases/mutants/bci_fp32_add_transparent_stage.patch \
    bci_slice bci_fp32_add tests/cases/mutants/bci_slice_13.patch build/mut/proof/bci_slice_13
  tools/mutant_store_reach.sh build/mut/store_reach

The figures before are those of the previous mutant runs in ``build/signoff/bci_slice.mutants``
and ``build/signoff/goldeye_bci.mutants``, and of the coverage runs in
``build/mut/coverage_slice_before`` and ``build/mut/coverage_top_before``. The mutant checks took
256 s for the slice and 571 s for the top at three threads.

Report lines
------------

::

  bci_slice mutants
    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
  goldeye_bci mutants
    100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  goldeye_bci coverage
    99.916 % (at least 90), 1187 of 1188 covered; not rtl/top/bci_clk_registers.sv:103

  mutant proof PASS: the mutant of bci_fp32_add is equivalent
  mutant proof PASS: the difference is found, as expected for this patch

  store reach: test=empty passes in 1 s, 8 reads met two queued beats, least distance 4
  store reach PASS: 8 reads met two queued beats for one word pair, least distance 4

  register port: reg_clk registers and unused addresses acknowledged within 3 reg_clk cycles,
  clk registers after 5 or more

The equivalence tool's own lines of the two mutant proofs (exit 0, then exit 1, each after 1 s)
are kept in the equivalence log excerpts of run r13, in the tools folder.

Checks seen to fail
-------------------

Every new check was run once against an input that it must reject, in scratch copies under
``build/mut``:

- The adder proof without its transparent-stage view gave no answer (exit 2), since the power-up
  state of the stage register differs from any state that the operands reach. With the view, the
  caught mutant 13 is found different.
- The store checks, in a bench that drives the store's write port with frames of three beats,
  fire at three and two entries apart. There the design reads the newer beat at all three
  distances, mutants 16 and 17 read zero at three entries and mutant 20 at two, and all read the
  newer beat at four. ``tools/mutant_store_reach.sh`` with the least allowed distance raised to 5
  fails on the ``empty`` run.
- The four-phase check fires with a register driver that drops ``reg_req`` two cycles into an
  access. The real driver passes ``registers`` and ``resets`` against mutant 90.
- The acknowledge-time check fails the ``registers`` run with the address decode widened to 0x17,
  which lets 0x15 to 0x17 cross and reach line 103 (5 cycles against 5).

What was not done
-----------------

Mutants 94 and 99 are not proved. Both can be seen at the slice's own ports and are hidden only by
the router's dispatch register, its lane reservation and half grants, and the allocator's handles.
A proof of the slice control alone, with these written into a view that both sides share, found
no difference, but it gave no answer after 406 s, and again with a full search, so it counts as a
failure. No proof of 94 was tried, because its environment also takes in the buffer and the
allocator.

Line 103 stays unreached, so the top's coverage stays at 99.9% of lines and 99.7% of branches. A
coverage exclusion with the reason above would take it to 100%.

The store checks run only in the four-state simulator through their own script, not in the
sign-off runs, whose bench reads nothing inside the block.
