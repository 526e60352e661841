# Faults of make crc-bench-bad-input
# Each patch applies to the patched copy's rtl/ and breaks one behaviour of
# the result CRC. It names the bench runs that must fail and the check that
# must report it.

CRC_FAULTS := wrong_initial no_complement byte_order stall_counted frame_count_kept gated_clock \
	done_not_w1c clear_wins presetn_kept snapshot_not_taken value_not_snapshot read_error \
	irq_ignores_crc irq_unmasked enable_not_written crossing_kept

# Value and count
CRC_FAULT_RUNS_wrong_initial := workload
CRC_FAULT_CHECK_wrong_initial := crc_value_register

CRC_FAULT_RUNS_no_complement := workload
CRC_FAULT_CHECK_no_complement := crc_value_register

CRC_FAULT_RUNS_byte_order := workload
CRC_FAULT_CHECK_byte_order := crc_value_register

CRC_FAULT_RUNS_stall_counted := backpressure
CRC_FAULT_CHECK_stall_counted := crc_value_register

CRC_FAULT_RUNS_frame_count_kept := reset_core
CRC_FAULT_CHECK_frame_count_kept := crc_cut_stream

# The unit on a clock gate that opens only with res_tvalid, so that the last
# beat waits for the next frame's first
CRC_FAULT_RUNS_gated_clock := workload
CRC_FAULT_CHECK_gated_clock := crc_done_set

# Register bank
CRC_FAULT_RUNS_done_not_w1c := apb
CRC_FAULT_CHECK_done_not_w1c := crc_done_w1c

CRC_FAULT_RUNS_clear_wins := apb
CRC_FAULT_CHECK_clear_wins := crc_event_wins

CRC_FAULT_RUNS_presetn_kept := reset_apb
CRC_FAULT_CHECK_presetn_kept := crc_presetn_drop

CRC_FAULT_RUNS_snapshot_not_taken := apb
CRC_FAULT_CHECK_snapshot_not_taken := crc_snapshot

CRC_FAULT_RUNS_value_not_snapshot := apb
CRC_FAULT_CHECK_value_not_snapshot := crc_snapshot

CRC_FAULT_RUNS_read_error := apb
CRC_FAULT_CHECK_read_error := crc_read_response

CRC_FAULT_RUNS_irq_ignores_crc := apb
CRC_FAULT_CHECK_irq_ignores_crc := crc_irq_enable

CRC_FAULT_RUNS_irq_unmasked := apb
CRC_FAULT_CHECK_irq_unmasked := crc_irq_enable

CRC_FAULT_RUNS_enable_not_written := apb
CRC_FAULT_CHECK_enable_not_written := crc_enable_readback

# A CRC that crosses when rst_n is asserted, kept through the reset
CRC_FAULT_RUNS_crossing_kept := reset_both
CRC_FAULT_CHECK_crossing_kept := crc_core_reset
