Top first whole sign-off (R12s)
===============================

The whole sign-off of ``signoff/latite_ste.toml`` ran once, with eight cores in 111 minutes, on the layout
of R12 (RTL of 15c45b1, flow of a261220) and the tile views and report of R09b. It ended in SIGNOFF FAIL:
20 checks passed (lock, size, design, placement, grid, bench, equiv, coverage, parasitics, corners, macros,
lvs, power, gatesim, clocks, sdc, mutants, routing, drc, goals) and nine failed.

===========  ===================================================================================
check        finding
===========  ===================================================================================
slack        setup -0.9 ps at SS (pwr_st_ack to u_out_merge.edge_data[4][8]), hold -0.06 ps at FF
             (axi_arready to u_fetch.axi_arvalid), one endpoint each
electrical   slew up to 1.86 ns on 43 pins of the scan ports' wires, 17 scan ports without a buffer
ir           VDD 2.144 % (15 mV at clock_sram_26), VSS 7.03 % (49.2 mV at clock_sram_18), limit 1.8 %
crossings    reset/core_rst_n (pipeline stage fed the whole domain), reg_rst_n into the bridge's held
             registers, and pwr_st_ack into the registers behind the clamps
structure    constant axi_arsize and axi_arburst, unread reg_addr[1:0]
exceptions   two shift-mode false paths on scan_en without a reason and matching no path
constrained  scan_en's shift-mode paths between the clocks have no bound
rtl          72 of 13,906 registers (u_fetch.slot_carry and 67 more) differ from the RTL in next state
levels       the tile's report predates commit 0b23190, which changed rtl/ste_clock_ctrl.sv
===========  ===================================================================================

What was done after it, and checked only in partial runs or the flow:

- Commit 0b23190 made the core reset pipeline a plain shift, and commit 4cd1dc1 allowed the constant and
  unread ports and gave the clamp path its own crossing entry. A partial run on R16 then passed structure
  and left in crossings only reg_rst_n into the bridge's held registers. A two-stage pipeline there was
  tried and broke the bench's bound on reg_ack (reset_min), so that item stays open.
- Commit 4b5a893 buffers the scan ports and repairs their wires as in shift, and removes the two false
  paths. Without them scan_en's 2 ns shift budget on core_clk meets the 680 ps crossing bound into the
  reg_clk registers and misses it (flat timing of R17: -2,981 ps in shift mode).
- The flow's own final timing of R17 (RTL 0b23190, commit 4b5a893) is +0.3 ps setup at SS and +6.5 ps hold
  at FF; flat timing of R17 is -48.4 ps setup at SS on axi_araddr outputs, whose hold padding against the
  tiles' views costs setup against the flat mean, with 653.6 ps of insertion and 61.6 ps of skew.

Not run on the final layout: a whole sign-off. The VDD and VSS drops and the rtl mismatch were not
examined further.
