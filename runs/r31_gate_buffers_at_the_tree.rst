r31: buffers in front of the skid buffers' gates at the tree stage (dropped)
=========================================================================

Release 1.6's layout of run r29 left the intake's data register ``u_intake/u_skid.spare_data[24]``
47.3 ps ahead of the port registers' mean at SS, over sign-off's port skew limit of 47.15 ps, and
make flat-timing found 92 data registers of the skid buffers outside their window of 0 to 44 ps
ahead of the reference. The tree stage's log shows the cause: the nets of the tree within 60 um of
the intake's two gates arrive in steps, and the nearest step left their registers 46.3 and
46.2 ps ahead of the mean on the tree's estimate, against the aim of 30 ps. The request ports'
and the steering's gates came within 9 ps of it.

.. code-block:: text

   clock_tree: u_intake/u_skid.u_head_gate.u_cell clocked from clkbuf_9_0__f_clk, 56.8 um away,
               50.2 ps earlier, registers 46.3 ps ahead of the mean
   clock_tree: u_intake/u_skid.u_spare_gate.u_cell clocked from clkbuf_9_0__f_clk, 54.9 um away,
               54.7 ps earlier, registers 46.2 ps ahead of the mean

Trial
-----

The tree stage put a ``BUFx2_ASAP7_75t_L`` in front of a gate whose registers still led the aim,
kept while it brought them nearer the aim. Both intake gates took one, at 21.4 and 23.5 ps ahead
on the estimate. The slice was laid out again in the same build and came out byte for byte equal
to r29's (final DEF and GDS checksums). The top's tree then differed from r29's beyond the intake,
and its repair with it:

.. list-table::
   :header-rows: 1

   * - top, flow's figures
     - r29
     - r31
   * - hold after the tree's repair
     - -22.7 ps
     - -52.2 ps
   * - request ports after the tree's repair, setup / hold
     - +30.2 / -14.7 ps
     - +32.5 / -44.2 ps
   * - hold buffers of the tree stage's repair
     - 1,489
     - 1,623
   * - routed, before the repair after routing: setup / hold
     - +3.6 / -8.1 ps
     - -0.2 / -23.9 ps
   * - final: setup / hold
     - +10.1 / +3.4 ps
     - -0.4 / -1.0 ps
   * - final request ports, setup / hold
     - +30.1 / +11.4 ps
     - +19.6 / +7.0 ps

The request ports would have missed their sign-off goals (+25 ps of setup at SS, +8 ps of hold at
FF), so the trial was dropped without a sign-off run. The lead is trimmed after routing instead,
on the routed tree of r29 (run r32).

The same layout's repair after routing was the first to read the shift constraints. It reported
a worst shift setup slack of +5906 ps, not the -93 ps that sign-off finds at ``u_slice7``'s
``scan_en`` pin: the functional mode's case analysis on ``scan_en``, set earlier in the same
session, outlived the new reading of the constraints. The repair now lifts it after reading the
shift constraints.
