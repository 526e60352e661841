# Cases of make gates-bad-input
# Each drops one term of a gate's enable and names the bench run in which the
# gate's assertion must then fire. A term that stands alone is replaced by 0.
# The lane case inverts the reset term instead, as a surviving mutant does.

GATE_CASES := ingest_valid ingest_reset frame_write regs_config regs_record regs_malformed \
	stream_fifo stream_record stream_math stream_packer solver_clear solver_start lane_reset

GATE_FILE_ingest_valid := rtl/pix_ingest.sv
GATE_SED_ingest_valid := /^ *| in_valid$$/d
GATE_RUN_ingest_valid = $(TB_ARGS_workload)
GATE_ASSERT_ingest_valid := tateyama_emu_tb.dut.u_ingest.a_pyramid_hold

GATE_FILE_ingest_reset := rtl/pix_ingest.sv
GATE_SED_ingest_reset := s/assign pyramid_enable = rst$$/assign pyramid_enable = 0/
GATE_RUN_ingest_reset = $(TB_ARGS_reset_core)
GATE_ASSERT_ingest_reset := tateyama_emu_tb.dut.u_ingest.a_pyramid_hold

GATE_FILE_frame_write := rtl/frame_store.sv
GATE_SED_frame_write := s/assign write_enable = wr_valid;$$/assign write_enable = 0;/
GATE_RUN_frame_write = $(TB_ARGS_workload)
GATE_ASSERT_frame_write := tateyama_emu_tb.dut.u_frame_store.a_write_hold

GATE_FILE_regs_config := rtl/apb_regs.sv
GATE_SED_regs_config := s/^ *| rst;$$/;/
GATE_RUN_regs_config = $(TB_ARGS_reset_core)
GATE_ASSERT_regs_config := tateyama_emu_tb.dut.u_regs.a_config_hold

GATE_FILE_regs_record := rtl/apb_regs.sv
GATE_SED_regs_record := s/assign record_enable = record_load;$$/assign record_enable = 0;/
GATE_RUN_regs_record = $(TB_ARGS_apb)
GATE_ASSERT_regs_record := tateyama_emu_tb.dut.u_regs.a_record_hold

GATE_FILE_regs_malformed := rtl/apb_regs.sv
GATE_SED_regs_malformed := /^ *| malformed_send$$/d
GATE_RUN_regs_malformed = $(TB_ARGS_malformed)
GATE_ASSERT_regs_malformed := tateyama_emu_tb.dut.u_regs.a_malformed_hold

GATE_FILE_stream_fifo := rtl/res_stream.sv
GATE_SED_stream_fifo := /assign fifo_enable =/,/;$$/{/| record_start$$/d}
GATE_RUN_stream_fifo = $(TB_ARGS_workload)
GATE_ASSERT_stream_fifo := tateyama_emu_tb.dut.u_stream.a_fifo_hold

GATE_FILE_stream_record := rtl/res_stream.sv
GATE_SED_stream_record := /^ *| record_valid$$/d
GATE_RUN_stream_record = $(TB_ARGS_workload)
GATE_ASSERT_stream_record := tateyama_emu_tb.dut.u_stream.a_record_hold

GATE_FILE_stream_math := rtl/record_math.sv
GATE_SED_stream_math := /^ *| done$$/d
GATE_RUN_stream_math = $(TB_ARGS_workload)
GATE_ASSERT_stream_math := tateyama_emu_tb.dut.u_stream.u_record_math.a_math_hold

GATE_FILE_stream_packer := rtl/res_stream.sv
GATE_SED_stream_packer := s/assign packer_enable = result_valid\[0\]$$/assign packer_enable = 0/
GATE_RUN_stream_packer = $(TB_ARGS_workload)
GATE_ASSERT_stream_packer := tateyama_emu_tb.dut.u_stream.g_single.a_packer_hold

GATE_FILE_solver_clear := rtl/ldl_solver.sv
GATE_SED_solver_clear := /^ *| motion_clear$$/d
GATE_RUN_solver_clear = $(TB_ARGS_malformed)
GATE_ASSERT_solver_clear := tateyama_emu_tb.dut.u_solver.a_solver_hold

GATE_FILE_solver_start := rtl/ldl_solver.sv
GATE_SED_solver_start := /^ *| start$$/d
GATE_RUN_solver_start = $(TB_ARGS_workload)
GATE_ASSERT_solver_start := tateyama_emu_tb.dut.u_solver.a_solver_hold

GATE_FILE_lane_reset := rtl/tateyama_emu.sv
GATE_SED_lane_reset := s/assign lane_gate_enable = lane_enable\[k\] | lane_rst\[k\];/assign lane_gate_enable = lane_enable[k] | !lane_rst[k];/
GATE_RUN_lane_reset = $(TB_ARGS_reset_core)
GATE_ASSERT_lane_reset := tateyama_emu_tb.dut.lane[0].a_lane_reset_open
