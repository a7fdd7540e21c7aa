Attribute store rebanking
=========================

The attribute store of each slice was planned on two ``fakeram_256x128`` single-port macros. The
memory release in use withdraws that shape, so the store is built on four ``fakeram_256x64``
macros per slice, 32 in the block. Capacity, fetch latency and throughput are unchanged.

Removal of the withdrawn shape
------------------------------

The technology setup script (``scripts/setup_technology.sh``) makes the run-time copy of the ASAP7
platform under ``build/platform/asap7`` and leaves out every view of ``fakeram_256x128`` (LEF,
Liberty, GDS, Verilog and every list that names it). Every step of the flow reads the kit from that
copy, so no build can instantiate the shape. The project check ``make check-shape`` fails when
any ``fakeram_256x128`` instance or view is found in the run-time kit, the RTL, or any netlist or
DEF under ``build/``.

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - macros per slice
     - two ``fakeram_256x128``
     - four ``fakeram_256x64`` (sub-banks 0 to 3)
   * - capacity per slice
     - 65,536 bits, 2,048 words
     - 65,536 bits, 2,048 words
   * - macro area per slice
     - not built
     - 2,809 um² (16.72 by 42.0 um each)
   * - word address a = slot·64 + word
     - line and half
     - line a[10:3], sub-bank a[2:1], word in sub-bank a[0]
   * - unaligned window
     - two lines read
     - each sub-bank reads line L or L + 1, so up to eight words from an even word, or seven
       from any word, read in one cycle
   * - fetch latency
     - one cycle
     - one cycle, address sampled by the SRAMs to the data register after the bank select
   * - write of a 128-bit setup beat
     - one macro
     - two sub-banks, from an eight-beat write queue with forwarding

The interleaving and the forwarding follow the interleaved program memory and the data forwarding
of "Design of an 8051 core with pipeline structure based on ASIC" (sections 1.2 and 1.3). A lane
read of a0, d1 and d2 touches two sub-banks, so the lane uses the store one cycle in four, and the
barycentric unit and the write queue share the rest.

On this arrangement the testbench measures a request latency of 14 cycles against the limit of
16, 8.000 pixel-components a cycle against 8.0, and 6.000 cycles a derivative request against
6.0. These are the ``latency``, ``workload`` and ``derivative`` runs, repeated inside every
sign-off run since r07 and last in the release run r16. The same runs give 8.000 at
``QUADS_IN_FLIGHT`` 2, 4 and 5 (``scripts/bench_sizes.sh``).

No ``fakeram_256x128`` instance or view is left in the run-time kit, the RTL, or any netlist, DEF,
LEF, Liberty view or GDS under ``build/``, the hand-off packages included. ``make check-shape``
runs after ``make package`` in every ``make signoff``, and passed in r16.
