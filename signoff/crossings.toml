# Functional crossings of the hand-offs' RTL (ECO 3)

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_toggle"]
to = ["u_frame_ctrl.u_start_sync.stage1"]
reason = "START toggle from the APB side into frame control's two-stage synchronizer. A core reset clears both ends at once. An APB reset clears only this end, and frame control compares the toggle with its reset value while the synchronized abort lasts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.desc_frame_base", "u_regs.desc_bitmap_base", "u_regs.desc_rows_code", "u_regs.desc_pad", "u_regs.desc_punc"]
to = ["u_frame_ctrl.cfg_frame_base", "u_frame_ctrl.cfg_bitmap_base", "u_frame_ctrl.cfg_rows_code", "u_frame_ctrl.cfg_pad", "u_frame_ctrl.cfg_punc"]
reason = "descriptor copy, changed only at an accepted START and taken by the core when the synchronized start toggle changes. An APB reset leaves it, and a core reset clears it together with the core end"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.done_toggle"]
to = ["u_regs.u_done_sync.stage1"]
reason = "done toggle from the core into the register block's two-stage synchronizer. Only an APB reset clears it, and that reset clears the register block's end as well"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.done_corrected", "u_frame_ctrl.done_failed", "u_frame_ctrl.done_axi_err", "u_frame_ctrl.done_err_addr"]
to = ["u_regs.corrected", "u_regs.failed", "u_regs.axi_err", "u_regs.err_addr", "u_regs.read_q"]
reason = "counts and error status, loaded by the core a cycle before the done toggle changes and held until the next frame ends. A core reset does not clear them, and an APB reset clears them only together with both ends of the done toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_core.stage1", "u_core_rst_core.stage2", "u_core_rst_apb.stage1", "u_core_rst_apb.stage2"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer in each clock domain. It reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_core.stage1", "u_apb_rst_core.stage2", "u_apb_rst_apb.stage1", "u_apb_rst_apb.stage2"]
modes = ["func"]
reason = "apb_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer in each clock domain. It reaches nothing else"
