# Functional crossings of the frozen RTL, which the frozen grades keep

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_toggle"]
to = ["u_frame_ctrl.u_start_sync.stage1"]
reason = "START toggle from the APB side into frame control's two-stage synchronizer. Either reset clears both ends at once"

[[crossing]]
scheme = "qualified"
from = ["u_regs.desc_frame_base", "u_regs.desc_bitmap_base", "u_regs.desc_rows_code", "u_regs.desc_pad", "u_regs.desc_punc"]
to = ["u_frame_ctrl.cfg_frame_base", "u_frame_ctrl.cfg_bitmap_base", "u_frame_ctrl.cfg_rows_code", "u_frame_ctrl.cfg_pad", "u_frame_ctrl.cfg_punc"]
reason = "descriptor copy, changed only at an accepted START and taken by the core when the synchronized start toggle changes. Either reset clears it together with both ends of the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.done_toggle"]
to = ["u_regs.u_done_sync.stage1"]
reason = "done toggle from the core into the register block's two-stage synchronizer. Either reset clears both ends at once"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.done_corrected", "u_frame_ctrl.done_failed", "u_frame_ctrl.done_axi_err", "u_frame_ctrl.done_err_addr"]
to = ["u_regs.corrected", "u_regs.failed", "u_regs.axi_err", "u_regs.err_addr", "u_regs.read_q"]
reason = "counts and error status, held by the core from before the done toggle changes until the next frame ends. A core reset clears them and both ends of the toggle at any moment, also while the toggle crosses: a reset-domain crossing of the frozen RTL that ECO 3 mends in the hand-offs (specification, ECO 3), listed open for the frozen grades"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_core.stage1", "u_core_rst_core.stage2", "u_core_rst_apb.stage1", "u_core_rst_apb.stage2"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer in each clock domain. The synchronizers' outputs also reach registers of the other reset as data (CORE_READY into the register block's status), a reset-domain crossing of the frozen RTL that this check does not judge and ECO 3 mends in the hand-offs"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_core.stage1", "u_apb_rst_core.stage2", "u_apb_rst_apb.stage1", "u_apb_rst_apb.stage2"]
modes = ["func"]
reason = "apb_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer in each clock domain. The core synchronizer's output also reaches the mover and frame control as abort, asserted at any point of a core_clk cycle, a reset-domain crossing of the frozen RTL that this check does not judge and ECO 3 mends in the hand-offs"
