top-eco-5: hold mend by the smallest buffer where setup pays for less than a delay cell
=======================================================================================

Question: ``top-eco-4`` left one miss at the base top, hold -1.5 ps at FF
into ``ct_tlast$_SDFFE_PN0P_/D`` from ``ct_tready``. That endpoint had
32.7 ps of setup slack. The mend passes over any endpoint with less than
40 ps, which is what its HB4xp67 delay cell needs, and the ECO's estimate
had put the pin at +2.8 ps. Does a BUFx2 (about 18 ps at SS) at endpoints
with 20 to 40 ps of setup slack close it?

Inputs: commit 55fe107 (``eco_mend_small_setup 20`` in the top's
``eco_settings.tcl``), and ``top-eco-4``'s first-round database
(``5_3_eco.round1.odb``) in a copy of its build folder. The first round does
not change under the commit: in ``top-eco-4`` its mend left no endpoint
short, so it passed none over. The second and third rounds, the final
stage and the GDS ran by hand at four threads, with the make stages'
commands. Then came ``signoff run signoff/enc_top.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - round
     - start on the extracted wires: setup / hold (ps)
     - repairs
     - estimate after (ps)
     - route
   * - 2
     - -47.7 / -46.3
     - 7 failing registers behind 8 delay buffers (as in ``top-eco-4``), mend cells and buffers; 218 cells added, 781 nets
     - +0.9 / +6.0, no endpoint short
     - clean, 865 s
   * - 3
     - +2.0 / -8.6
     - 20 cells added, 100 nets
     - +2.0 / +6.0, no endpoint short
     - clean, 879 s

Final stage (311 s): setup +1.4 ps, hold +5.3 ps.

Sign-off (``--only timing``):

* Slack passes in every mode and corner. Setup is +1.4 ps at SS in function
  and +21.1 ps in shift; hold is +5.3 ps at FF, +6.0 ps at SS and +7.9 ps
  at TT. The check's one failed item is the pending row ``enc_top:slack``,
  which has nothing left under it.
* Electrical, clocks (clock slew 49.3 ps), constrained, sdc, corners,
  parasitics and exceptions pass.

This is the first run of the base top with every timing check of sign-off
met. It is a trial by hand on top of ``top-eco-4``. ``make signoff`` at
commit edfad92 (the release run) builds the top without this change.
