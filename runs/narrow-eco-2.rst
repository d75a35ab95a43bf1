narrow-eco-2: a fourth ECO round for the narrow top, by hand
=============================================================

Question: ``narrow-eco-1`` left the narrow top at setup -9.2 ps into
``u_lane0/bc_noise[2]`` after three rounds. Does a fourth round, on the third
round's wires, close it?

Inputs: the four-thread build folder of ``narrow-eco-1`` (commit 55fe107).
In that work tree only, the top's ``eco_settings.tcl`` was given
``eco_rounds 4``; the change is not committed. The third round's database
was copied to ``5_3_eco.round3.odb``. The fourth round (extraction and
repair) and the final stage then ran by hand at four threads with the make
stages' commands, then ``signoff run signoff/enc_top-narrow.toml --only
timing``. The first try stopped at the end of the round: it read the DRC
report of the round before it under the name that a non-final round
writes, and the third round, as the last, had written it as
``5_3_eco.drc.rpt``. That report was copied to the other name and the round
ran again. make calls three rounds, so a block that sets four needs a
fourth call in the Makefile and this naming.

Round 4 started at setup -9.2 ps and hold +1.0 ps on the extracted wires.
The later-clock step found one failing endpoint, the lane pin, which no
register's clock can move. Two cells were sized up and one mend cell was
added; the estimate after was 0.0 ps and +4.0 ps. 9 nets were routed
again, clean, in 760 s. The final stage read setup 0.0 ps and hold
+4.0 ps.

Sign-off (``--only timing``):

* Slack is open: setup -1.2 ps at SS, ``ct_tready`` to
  ``hold$_SDFF_PN0_/D``, 1 of 5,220 endpoints. That register is a port
  register, held at the mean clock arrival; its path takes 421.7 ps after
  the port's input delay of 450 ps. Hold passes at every corner
  (+5.1 ps at FF, +6.5 ps at SS).
* Electrical, clocks, constrained, sdc, corners, parasitics and exceptions
  pass.

The fourth round took the narrow top from -9.2 to -1.2 ps and moved the
miss to another path. Not adopted: the base top meets sign-off's timing
after three rounds (``top-eco-5``), and a fourth round there was not run.
