Reset assertion across the clocks
=================================

Each reset's assertion is registered on its own clock, so the core reset
reaches the ``lite_clk`` registers that it clears (the command toggles, their
payloads and the port state) from a ``clk`` register, and those paths are
timed as recovery, removal and data paths between related clocks. This run
read them on the placed top (ideal clocks, estimated wires, slow corner for
setup and recovery, the same corner for hold and removal) with
``scripts/reset_crossing.tcl``::

  u_rst_core.stage2_reg/Q  u_ctrl.cmd_data[25]_reg/RESET_B   5.25   (recovery)
  u_rst_core.stage2_reg/Q  u_ctrl.ucode_high[10]_reg/D       5.28   (setup)
  u_rst_core.stage2_reg/Q  u_ctrl.cmd_ucode_low[29]_reg/RESET_B  1.18  (removal)
  u_rst_core.stage2_reg/Q  u_ctrl.port_state[3]_reg/D        1.34   (hold)

The lite reset's synchronizer reaches no ``clk`` register ("No paths found"
from ``u_rst_lite`` to ``clk`` in both directions), which is the rule that a
lite reset alone never changes what the core is doing. The same paths are
judged again at sign-off with the built trees and extracted wires; that run
has not been made yet.
