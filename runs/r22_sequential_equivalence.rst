r22 release 1.1 against release 1.0 by sequential equivalence
=============================================================

The equivalence tool gave no answer on the barycentric unit of release 1.1 and on the whole slice
in run r18, since the unit's
gated datapath registers hold where release 1.0 loads words that no output takes, so the
registers have no partners. This run replaced that step by a sequential proof with the open
tools (``scripts/equiv_sequential.sh`` with ``scripts/equiv_sequential.tcl``, Yosys and
yosys-abc), on the RTL of runs r20 and r21: first the barycentric unit (scripts of commit
3c70ec9), then the whole slice (the scripts as extended after it).

Method
------

Both sides are elaborated with ``scan_en`` at 0 and start from the all-zero state, with ``rst_n``
a free input. Each clock gate's latch is open while ``clk`` is low and drives only an AND with
``clk`` whose output clocks only rising-edge registers; the script checks that shape on every
gate and then clocks those registers from ``clk`` with the latch input as their enable. Two
models are proved:

.. list-table::
   :header-rows: 1

   * - model
     - claim
     - engine
   * - open
     - release 1.0 equals release 1.1 with every gate held open, all outputs in every cycle
     - ``dprove``
   * - taint
     - in release 1.1 with its gates, no compared output ever depends on a register that a closed
       gate held, where release 1.0 would have loaded it
     - ``pdr``

The taint model keeps the unit's control concrete and gives every signal bit a taint bit. A held
register takes taint 1 after a cycle with its gate closed; word-level cells give their outputs
the OR of all input taints; a mux passes the taint of the input that its select picks, ORed with
the select's taint, or the OR of all its inputs where the select depends on a held register. An
untainted signal therefore has the value that it has with every gate open, and the two proofs
together give the equality. ``pixel_b1`` and ``pixel_b2`` are compared only while
``pixel_valid`` is high and the four derivative words only while ``diff_valid`` is high, the
cycles in which the barycentric buffer loads them; every other output is compared in every
cycle. A taint counterexample is replayed as a bounded search of release 1.0 against the gated
release 1.1 in its last cycle, and only a real difference found there gives NOT EQUIVALENT.

Runs
----

.. list-table::
   :header-rows: 1

   * - target
     - outcome
     - time
   * - ``make equiv-sequential``
     - EQUIVALENT, exit 0: open "Networks are equivalent" (4,530 latches, 103,529 AND nodes),
       taint "Property proved" in 2.4 s (1,278 latches, 6,331 AND nodes)
     - 75 s, 831 MB for the model build
   * - ``make equiv-sequential-fault``, the back window ending two cycles early
       (``tests/cases/equivalence/narrow_back_window.patch``)
     - NOT EQUIVALENT: taint reaches a compared output in cycle 21, and the replay finds a real
       difference there (a 22-cycle counterexample from the zero state); the target passes
     - 100 s
   * - the same script on a front window ending at cycle 7, run by hand
     - NOT EQUIVALENT in cycle 16
     - 104 s

The earlier attempts of this run, a bounded search and ``pdr`` on the direct comparison and an
X-propagation model in place of the taint model, gave no answer within 900 to 1,200 s; the
bounded search reached 14 cycles, too few for the narrowed window, which shows at cycle 21.

Whole slice
-----------

For the slice, the gates that both releases have (43, among them the barycentric buffer's, the
store's entries and the queue's) stay enables in every model and on both sides, and only the nine
gates that release 1.1 adds are opened in the open model: the four bank gates, the three window
gates and the control's two gates. A gate counts as new when its instance path is absent from
release 1.0's gates; a wrong match could only cost a verdict, since a shared gate's registers are
tracked exactly in both models. A register behind a new gate counts as held only if a
combinational proof of "gate enable low implies next value equals its value" fails: every bank
word and read register passes that proof (0 of 257 held in each bank, whose words and read data
load only under chip enable), as do the control's five, and the window gates hold 27 of 27, 60 of
66 and 15 of 17. The taint step runs ``scleanup`` and ``scorr`` ahead of ``pdr``. Every slice
output is compared in every cycle, unmasked, and each bank is the model that holds its read data
when idle.

.. list-table::
   :header-rows: 1

   * - target
     - outcome
     - time
   * - ``make equiv-sequential-slice``
     - EQUIVALENT, exit 0: open "Networks are equivalent" in 185 s (146,295 latches, 1,009,421
       AND nodes), taint "Property proved" in 8 s (137,373 latches before the clean-up)
     - 1,358 s, 8,957 MB for the model build (1,087 s)
   * - ``make equiv-sequential-slice-fault``, bank 0's gate enabled by reads alone
       (``tests/cases/equivalence/bank_gate_read_only.patch``)
     - NOT EQUIVALENT: taint reaches an output in cycle 8, where the store ignores the held read
       data, so the replay of that cycle finds nothing; the bounded search of the whole gated miter
       then finds a real difference in cycle 11 (a 12-cycle counterexample), the lost write; the
       target passes
     - 1,482 s

The two slice targets ran side by side, and the unit targets were run again on the extended
scripts with the same outcomes (58 s and 86 s).

What this leaves open
---------------------

- Both sides start from all zeros rather than from every state, undefined values are zero, and
  assertions are left out. The gate-to-enable step assumes a glitch-free clock and ``scan_en`` at
  0, so the shift mode is not covered.
- The taint model is generated by the script's own reader of Yosys's RTLIL. Its soundness is
  argued, not machine-checked; the narrowed windows and the bad bank gate that it caught are the
  evidence against a vacuous proof.
- The unit proof compares the unit's data words only under their valids; the slice proof
  compares every output.
- The landing checks do not run these targets, since they read release 1.0's sources from the
  repository's history and the slice's take about 23 minutes and 9 GB.
