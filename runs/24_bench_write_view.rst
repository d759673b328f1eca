Run 24: release 2.0 with the locked bench's new copy
====================================================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` on an export of e6cf2db
(``git archive``, no .git, an empty home folder, its own build folder),
from 15:02 to 16:19 on 2026-12-26. It differs from run 23 (987e16e) in two
files only:

- ``tb/camas_mud_tb.sv`` is the locked bench's new copy. It takes a
  register write into its own view (the ``CTRL`` value that its window
  tracker follows, and its register shadows) at the first ``clk_cfg``
  sample at which ``cfg_bvalid`` is high with OKAY, and at the write
  response handshake only if it has not taken it before. The interface's
  write timing (Camas-MUD interface, When requests meet, and Interrupt)
  has a write act from the ``clk_cfg`` edge that raises ``cfg_bvalid``;
  the copy before took it only at the handshake, which its random
  ``cfg_bready`` can hold off for several cycles.
- signoff/pending is gone. Its two rows were the gate-level settings runs
  from start seed 2, which failed on that race (run record 23, Gate-level
  settings run).

RTL, constraints and flow are those of run 23, and so is the layout:
synthesis and the final DEF have the same SHA-256 as run 23's
(``0db7b3b3…`` and ``172bc19b…``), the clock reports, the hand-off
crossing report and the routed picture are byte for byte equal, and
runs/signoff.csv came out equal to the committed file, so there was no
new figure to commit.

Before the run, on the RTL in the checkout (``make bench-collision``,
then the sign-off bench binary of that build by hand):

- all nine bench runs pass with the SRAM collision and coefficient port
  checks bound, as in run 23;
- the settings run passes from start seeds 1, 2 and 3
  (``+test=settings +verilator+rand+reset+N +verilator+seed+N``); seed 2
  is the run that failed in run 23;
- ``signoff run --only lock,design,bench`` passes (3 checks).

Verdict
-------

::

    SIGNOFF PASS camas_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``gatesim`` passes 18 of 18 items, the two settings runs from start seed 2
included. ``record`` is not applicable in a recording run. The project's
checks (``make project-checks``: scan shift, four-state reset, hold-buffer
area, outline, boundary flops, shift capture, spare reach, power sources,
clock report, SRAM reads, hand-off views and their ``clk_cfg`` window, and
the ECO trial's refusals) all passed in the same run, and ``make`` ended
with status 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 24
   * - sign-off verdict
     - SIGNOFF OPEN, 28 checks passed, ``gatesim`` open on two pending items
     - SIGNOFF PASS, 29 checks, nothing pending
   * - gate-level runs
     - 16 of 18
     - 18 of 18
   * - setup, func at ss
     - +1.035
     - +1.035
   * - setup, shift at ss
     - +5.954
     - +5.954
   * - hold, func and shift at ff
     - +0.104, +0.110
     - +0.104, +0.110
   * - power at tt, workload
     - 108.94 mW
     - 108.94 mW
   * - cells after synthesis
     - 69,787
     - 69,787
   * - mutants, all and control
     - 27 of 30, 20 of 20 (survivors 9, 23, 27)
     - 27 of 30, 20 of 20 (survivors 9, 23, 27)
   * - spare reach, gate kinds and flops
     - 140.9 to 149.9 um, 284.2 um
     - 140.9 to 149.9 um, 284.2 um
   * - ``clk_cfg`` window, worst crossing hold at ff
     - 0.486 and 0.146 ns
     - 0.486 and 0.146 ns

Setup and hold come from the sign-off command's report; the clock, window
and spare figures from the project's checks of the same run. DRC (0),
LVS (11 of 11) and IR drop (0.47%, 8.53 mV on VSS) are as in run 23. The
ingest-only power (87.22 mW) was not measured again: its stimulus and the
layout are unchanged.

Left as they were
-----------------

- The register port's read-back keeps 2.665 ns of setup slack at ss,
  under the 3.0 ns aim (excepted in ``make sram-reads``), and its
  ``clk_cfg`` registers still hang 0.2 ns ahead of the register target.
- The ``clk_cfg`` window stays 0.48 ns late and 0.14 ns early.
- No release run was made, and release 2.0 has no base digest
  (eco/base_2.0.digest) yet.
