R18: release build 1.2
======================

R18 is ``make signoff`` on 8 threads in a fresh clone of commit 562c2d5 under
``/var/cache``, with an empty build folder and the locked files beside it, from one start
to its end. Its stage inputs differ from R16's (release 1.1) only in the platform's
metal fill, whose Metal1, Metal4 and Metal5 side lists got their missing fourth entry.
The hand-off views, their timing checks and the integration top changed after 562c2d5.
They were therefore made again at commit 04f1013 in a second clone
(``/var/cache/ric_rel18v``) from R18's final database and sign-off output
(``VIEWS_RESULTS`` and ``VIEWS_SIGNOFF``), and the two timing checks were run once more
at d0f6229, whose only change is in how the views check takes listed figures. The
release commit changes records and documents only after that.

A run of the same flow at commit e3e122d (R17, 112 minutes) came first on this machine.
It gave the same sign-off figures to the last digit, and its final database served the
development of the views.

Sign-off
--------

::

    SIGNOFF PASS ric_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of ``report.json`` equals R17's and R16's (``runs/signoff.csv``), except the
RTL simulation time: setup +0.526 ns (``func``, slow), hold +0.044 ns (fast, both modes),
shift setup +5.539 ns, worst register clock pin 83.73 ps, no slew, capacitance or fanout
miss, cell area 1,030,942 um2, 98.48 mW. DRC has no marker with any deck. The fill change
moved the densities of the three layers slightly:

==========  ===========  ===========
layer       R16          R18
==========  ===========  ===========
Metal1      39.70%       39.75%
Metal4      46.04%       46.56%
Metal5      52.06%       52.34%
==========  ===========  ===========

Own checks
----------

The own checks gave R16's lines (``runs/r18/signoff_summary.txt``): scan flush, reset
check, utilization (53.85%), SRAM clock order (31 ps at the fast corner), idle power
(4.03%) and stage margins pass. RC correlation fails at 41.5% of nets, as in every run
since R12, and stays in ``signoff/pending``.

Views and the integration top
-----------------------------

``make views`` at 04f1013 wrote and read back all twelve views in about 12 minutes with
two sessions of 3 threads beside R18. Every model's 518 setup and hold arcs were measured
again without derates and agreed with ``write_timing_model``'s within 0.005 ps before
they were replaced by the derated tables. The checks against flat timing:

::

    CHECK views_timing PASS -0.159ns 0.000ns/-0.050ns (hold of pix_data[72] on clk_pix in func at slow,
      model -1.622 ns against flat -1.463 ns; 2745 figures compared, 70 listed)
    CHECK integration_timing PASS -0.320ns 0.000ns/-0.050ns (hold of pix_data[72] on clk_pix in func at slow,
      model 0.408 ns against flat 0.728 ns; 2745 figures compared, 132 listed)

No figure is optimistic in either mode at any corner. The netlist view with sign-off's
SPEF reproduced sign-off's worst setup and hold slack at all six mode and corner pairs.
The worst pessimism outside the listed long port nets is 50 ps (``apb_addr[2]`` hold,
listed too). The tables per port group are ``runs/r18/views_timing.txt`` and
``runs/r18/integration_timing.txt``. On the models that release 1.1's method wrote from
R17's database, the same check fails at +1.396 ns (``scan_in[7]``) with 1,058 optimistic
figures (``runs/r18/views_timing_old_models.txt``).

``make integration-floorplan`` placed the block in a 2318.40 x 1481.76 um die and routed
all 272 pins without overflow or violation::

    integration-floorplan: 272 block signal pins with access points, 272 signal nets routed without overflow or violation

Strict antenna deck
-------------------

The kit's antenna deck, made stricter as the sign-off notes describe, ran in R18's own
``make signoff`` on its final GDS (about 12 minutes at 4 threads), as it had on R17's.
Both mark the same 48 shapes of Ant.b on Metal3 to TopMetal2 at ten gates of five pins,
with ratios of 200.5 to 245.6 against 200. Each pin is listed with its cause in
``signoff/pending``, and the check passes with them listed
(``runs/r18/antenna_integration.txt``).

R18's ``make signoff`` ran from 20:17 to 22:40 (143 minutes, with the views' development and a
CI run beside it) and exited with status 2, from the RC correlation check.

What failed or went unchecked
-----------------------------

- The views of the release were not written by R18's own ``make signoff`` but by the
  second clone, as above. R18's own views step ran the code of 562c2d5 and wrote and
  read back twelve views, which were not timed against flat timing.
- The two largest strict-antenna ratios (245.6 and 224.0) exceed the 220 that the
  sign-off notes let stand. They are not repaired.
- The clock pins' guards of the models (12 ps early, 2 ps late) were set from R17's flat
  timing, not derived.
