# Faults of make eco-bench-bad-input
# Each patch applies to the patched register bank and breaks one behaviour of
# SOLVE_FAILED. It names the bench runs that must fail and the release 1.2
# check that must report it.

ECO_FAULTS := presetn_kept irq_unmasked set_every_record clear_wins rst_n_clears reserved_read_back \
	enable_not_read clear_ignored

ECO_FAULT_RUNS_presetn_kept := reset_apb
ECO_FAULT_CHECK_presetn_kept := solve_failed_presetn

ECO_FAULT_RUNS_irq_unmasked := apb
ECO_FAULT_CHECK_irq_unmasked := solve_failed_irq_enable

ECO_FAULT_RUNS_set_every_record := apb
ECO_FAULT_CHECK_set_every_record := solve_failed_set

ECO_FAULT_RUNS_clear_wins := apb
ECO_FAULT_CHECK_clear_wins := solve_failed_event_wins

ECO_FAULT_RUNS_rst_n_clears := reset_core
ECO_FAULT_CHECK_rst_n_clears := solve_failed_rst_n

ECO_FAULT_RUNS_reserved_read_back := apb
ECO_FAULT_CHECK_reserved_read_back := reserved_bits

ECO_FAULT_RUNS_enable_not_read := apb
ECO_FAULT_CHECK_enable_not_read := int_enable_readback

ECO_FAULT_RUNS_clear_ignored := apb
ECO_FAULT_CHECK_clear_ignored := solve_failed_w1c
