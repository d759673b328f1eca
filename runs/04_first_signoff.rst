Run 04: first whole sign-off
============================

Two runs of the whole sign-off command on clean clones of the tree, each built from scratch by the flow (synthesis to GDS in about four minutes on six threads): 04a at commit d8fa832 (``make gds views``, then ``signoff run``) and 04b at commit b716b73 (``make signoff``). Slow corner ss 1.60 V 100 C, typical tt 1.80 V 25 C, fast ff 1.95 V -40 C, 5% OCV, parasitics extracted by the sign-off command. SRAM paths rest on typical-only views and are estimates.

04a
---

.. code-block:: text

   PASS  lock design size bench coverage placement antenna grid macros corners routing clocks constrained sdc exceptions lvs
   ERROR rtl structure crossings equiv power ir gatesim(final)
         yosys: Cannot add cell `\_000515__tree_0_0' because a signal with the same name was already created
   FAIL  parasitics   636 of 84816 loaded nets have no or partial parasitics: _000515__tree_0_0 ...
   FAIL  electrical   slew/func/ss_100C_1v60: 48 pins over; worst u_cancel.user$_DFFE_PP_/SCE 1.217 ns (at most 1)
   FAIL  slack        hold/shift/ff_n40C_1v95: -0.11249 ns, u_rx_front.write_gray[1] to u_rx_front.g_write_sync[1].u_sync.first_stage/D

Causes and fixes:

- The clock-tree stage named each new buffer and its output net alike. The DEF keeps them apart, but the netlist written from it cannot, so every check that reads the final netlist stopped, and extraction lost 636 clock nets. The tree stage now names nets on their own (a09f8f9).
- The scan enable tree was left with long leaves: the SDC holds ``scan_en`` constant in func, so repair never looked at it, while sign-off judges its slew. The post-route ECO stage repairs slew with ``scan_en`` and ``test_mode`` free, on parasitics extracted with the kit's calibre rules (b716b73, d08c75f).
- In shift mode every register runs on ``scan_clk``, so the clk_rx crossings became same-clock paths with hold checks into synchroniser D pins, which take nothing while ``scan_en`` selects the scan input. shift.sdc now keeps their functional bound and takes out their hold to D pins (f5c781f).
- The route stage swapped 5,061 of the kit's rule-breaking cells (o21ai_0 and others) for twins; synthesis now bars them (cbea7c6).

04b
---

.. code-block:: text

   PASS  lock design size bench coverage equiv gatesim grid antenna placement macros parasitics slack corners constrained sdc power routing
   FAIL  structure    unread_input: cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1]
   FAIL  crossings    other/rst_core_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   slew/func/ss_100C_1v60: 57 pins over; worst branch_1_pad20830/A 1.405 ns (at most 1)
   FAIL  clocks       port_skew/shift/ss_100C_1v60/scan_clk: 1.2177 ns (at most 1.2), 29 of 204 port registers over
   FAIL  exceptions   4 of 32 exceptions match no path in any mode: shift.sdc:101, 102, 105, 106
   OPEN  mutants      25 of 30 caught (85% needed), 20 of 20 in control
   ERROR ir           power.sources: ['met5', 2856.84, 93.68] lies on no wire of VDD

.. list-table:: Worst slack (ns) in 04b
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +0.80
     - +3.14
     - +4.00
     - +0.44
     - +0.23
     - +0.12
   * - shift
     - +6.06
     - +9.00
     - +10.13
     - +0.49
     - +0.24
     - +0.13

Every timing item passed in both modes at every corner. Causes and fixes of the rest:

- The interface ignores byte address bits 1 and 0, so they are unread inputs; the configuration now allows them with that reason.
- A crossing entry for the resets in shift mode matched nothing, since shift mode is not searched for crossings; it was removed.
- Two pairs of the new shift exceptions (the synchronised resets seen across domains) match no path, because ``test_mode`` holds those resets inactive in shift; they were removed.
- Barring the rule-breaking cells made the netlist larger, so the die grew and the IR feed points at the met5 strap ends no longer lay on the straps. They were taken from the routed layout again, and ``make signoff`` now checks them (d071763).
- The slew misses left in 04b are on clock trunk pins (the trunk buffer input at the far end of a 2,000 um trunk, and the trellis clock gate's input), and the shift-mode port skew is the rx port registers on ``scan_clk``. Both are the clock tree's, and stay open in the pending list.

The rest of 04b, which took 56 minutes in all:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 2509 s   (density not checked)
   PASS  rtl          7 of 7 items passed, 2778 s
   PASS  goals        2 of 2 items passed
   ERROR record       runs/signoff.csv did not exist yet
   SIGNOFF FAIL camas_mud (not signed off): 22 passed; failed: structure, crossings, ir, clocks, electrical, exceptions, record; open: mutants

The project's own checks after it, on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift, eight chains
     - lengths 1,635 to 1,636 (chains 0 to 5), 260, 354; 0 shift errors
     - lengths from the netlist, 0 errors
     - pass
   * - four-state reset check
     - 0 unknown control edges
     - 0
     - pass
   * - hold-buffer area
     - 0.35%
     - 8%
     - pass
   * - outline and starting utilization
     - die 1.2961, core 1.2998, 45.00%
     - 1.3 within 2%, 45% within 1 point
     - pass
   * - asynchronously reset flops (R2, S2)
     - 0 in the synthesized and final netlists
     - 0
     - pass
   * - clock report, ss
     - clk_core 2.828 to 3.343 ns, trellis_acs 3.159 to 3.303 ns (0.223 off its plan), sram_clk 0.275 ns off its plan
     - 2.0 to 3.2 ns, 0.2 ns
     - fail
   * - clock report, typical slew
     - 303 ps at u_trellis.u_survivor_store.u_ram.u_macro/clk0
     - 150 ps
     - fail

The clock figures on the routed layout are later than the placement estimate (2.92 to 3.23 ns at eebf389) by about 0.1 ns. The deepest branches are behind the estimator and trellis clock gates; the trunks run about 1,700 um from the clock ports on one clkbuf_16 each. Repeaters every 1,000 um or trunks on met3 and met4 would mend their slew but move insertion, so the tree needs another round. The survivor SRAM's clock comes through the trellis gate, which makes its pin both late and slow.
