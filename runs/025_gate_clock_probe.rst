.. ============================================================================
.. 025_gate_clock_probe.rst          Clocks through the gates in every mode
.. ============================================================================

==================================================
Run 025 Clocks Through the Gates in Every Mode
==================================================

Runs 019 and 021 listed the registers and SRAM pins behind release 1.4's
clock gates as untimed in the project's own shift-mode flat timing, because
``scan_en`` is held at 1 there and a timer may pass no rising edge through
an ICG whose ``SE`` is held at 1. That was inferred and not run. This run
asks the timer of the flat checks.

``make release-1.4-gate-clock-probe`` (``scripts/gate_clocks.tcl``) reads
the hand-off netlists of release 1.4 (``build/handoff_1.4``, built from
commit 6ed4800's flow, the layouts of run 023) with the SS cell views and
each mode's hand-off constraints, and counts the gate outputs and the
register and SRAM clock pins that carry a clock. A clock pin counts as
behind a gate when a gate drives it, directly or through up to two buffers.
It fails on any gate output or clock pin without a clock. It does not time
paths; the slack of those pins is in the flat timing of run 023, which reads
the same files with parasitics. The probe is not part of ``make signoff``.

.. table:: Gate-clock probe on commit e3a1b0a, release 1.4 hand-off files

   ========  ==========================  ===========================  ==================================
   Mode      Gates with a clock on GCLK  Test enables (SE) held at    Clock pins with a clock
   ========  ==========================  ===========================  ==================================
   func      388 of 388                  0 on 388                     18,163 of 18,163; 10,719 behind a gate
   bringup   388 of 388                  0 on 2, free on 386          18,163 of 18,163; 10,719 behind a gate
   shift     388 of 388                  0 on 2, 1 on 386             18,163 of 18,163; 10,719 behind a gate
   ========  ==========================  ===========================  ==================================

The 141 spare flops, whose clock pins are tied, are counted apart. The two
gates whose test enable stays at 0 in shift are the glitch-free switch's.
In shift, a path into a gated flop's scan input is timed through its gate:
``u_lane3/u_packer.p2_acc[16]`` to ``u_lane3/u_packer.first_word[19]``
``SI``, captured on ``u_lane3/clock_bank_gate_33/GCLK``'s rising edge,
holds by +53.2 ps at SS without parasitics.

The self-test holds ``u_lane3/clock_bank_gate_33``'s enable at 0 in func;
the probe then fails, naming that gate and the flops behind it.

So the flat checks of runs 021 and 023 timed the registers and SRAM pins
behind the gates in shift mode, and their shift slack (hold +13.8 ps at FF
in run 023) holds those pins. The item is closed, and the notes of runs 019
and 021 carry a correction.
