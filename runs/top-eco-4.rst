top-eco-4: three ECO rounds at the top, later clocks for failing registers
=========================================================================

Question: ``top-route-6`` missed sign-off's slack on two counts. Setup
-45.8 ps at SS, ``u_slot_intake.valid_q`` to ``u_slot_intake.word_q[12]``,
since the west region clocks the intake's word counter at about 430 ps
against a mean of 724 ps. Hold -35.8 ps at SS at
``entropy_word[1]$_DFF_P_/SI``, from ``scan_in[24]``. At FF ten endpoints
missed, among them ``u_merge.entry_q[449]``, -8.2 ps from
``u_merge.data_q[125]``. Do a third ECO round, later clocks for the
registers that end failing paths, and hold mend at scan inputs that have no
setup check in function close them?

What the paths showed
---------------------

All read with OpenSTA on ``top-route-6``'s final database and sign-off's
parasitics at SS:

* ``word_q[12]`` had 68.2 ps of setup slack on the paths that it starts, and
  141.7 ps of hold at its data input. Two of the tree's delay buffers
  (26.1 ps each at SS) at its clock pin would leave both positive. The
  top's ECO had no ``eco_capture_buffers``, so no register got a later clock
  there.
* ``entropy_word[1]`` is a port register that the first round's port step
  put behind five delay buffers. Its scan input comes straight from
  ``scan_in[24]``. The function SDC makes setup from the scan inputs false
  (``set_false_path -setup -from [get_ports scan_in*]``). The mend loop
  skips an endpoint whose setup slack is INF, so it never buffered that pin.
* ``u_merge.entry_q[449]`` had 714.9 ps of setup slack and 54.6 ps of hold
  at SS. Its FF miss came from the second round's route, and no round came
  after it.

Inputs: a copy of ``top-route-6``'s build folder (lane of ``lane-route-4``).
The flow files are those of commit edfad92: the top's ``eco_settings.tcl``
sets ``eco_rounds 3``, ``eco_capture_buffers 4`` and
``eco_mend_unconstrained 1``. Port registers keep their clocks in the
later-clock step. The lane's ECO stamp was renewed by hand, since the lane
does not read the changed code (each part is gated by a setting that the
lane does not set). Then came ``make THREADS=4 enc_top-final``. make also
wrote the lane's views again, with the same content, since the top's
floorplan stamp did not change. The top's ECO and final stage ran, and then
``signoff run signoff/enc_top.toml --only timing,levels``.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - start on the extracted wires: setup / hold (ps)
     - repairs
     - estimate after (ps)
     - route
   * - 1
     - -137.2 / -38.6
     - as in ``top-route-6``: 5 leaf nets split, 105 port registers behind 70 delay buffers, 97 hold buffers; 1,654 cells added
     - -51.7 / +6.0
     - every net from its guides; clean, 1,459 s
   * - 2
     - -47.7 / -46.3
     - 7 failing registers behind 8 delay buffers (2 of them short of what they needed), mend cells; 217 cells added, 777 nets
     - +0.9 / +4.1, 1 endpoint short
     - clean, 722 s
   * - 3
     - +1.9 / -8.6
     - no failing register; 22 mend cells, 111 nets
     - +1.9 / +2.8, 1 endpoint short
     - clean, 896 s

Final stage (308 s): setup +1.3 ps, hold +3.5 ps in its own report.

Sign-off
--------

``--only timing,levels``:

* Slack is open with one miss: hold -1.5 ps at FF (both modes),
  ``ct_tready`` to ``ct_tlast$_SDFFE_PN0P_/D``, 1 of 5,199 endpoints.
  Setup is +1.3 ps at SS in function (+21.0 ps in shift), and hold is +6.9
  ps at SS and +6.8 ps at TT.
* Electrical (13 items), clocks (16 items) and constrained pass, as do the
  sdc, corners, parasitics and exceptions checks. Clock slew is 49.3 ps, and
  latency is 655.5 ps at SS.
* levels failed because make wrote the lane's GDS again in the copied
  folder (a new header date). No lane run had judged that file. This says
  nothing about the design; the same check passed on ``top-route-6``.

``ct_tlast`` had 32.7 ps of setup slack, so the mend's rule of 40 ps for a
delay cell passed it over. The ECO's estimate had put it at +2.8 ps. The
next run gives such endpoints the kit's smallest buffer (``top-eco-5``).

Both of ``top-route-6``'s misses are gone: the word counter by later clocks,
and the scan input by the mend. This is the top ECO of commit edfad92, which
``make signoff`` builds at four threads as here.
