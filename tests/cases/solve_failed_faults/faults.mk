# Faults of make bench-faults
# Each patch applies to the register bank and breaks one behaviour of
# SOLVE_FAILED. It names the bench runs that must fail and the failed-solve
# check that must report it.

SF_FAULTS := presetn_kept irq_unmasked set_every_record clear_wins rst_n_clears reserved_read_back \
	enable_not_read clear_ignored

SF_FAULT_RUNS_presetn_kept := reset_apb
SF_FAULT_CHECK_presetn_kept := solve_failed_presetn

SF_FAULT_RUNS_irq_unmasked := apb
SF_FAULT_CHECK_irq_unmasked := solve_failed_irq_enable

SF_FAULT_RUNS_set_every_record := apb
SF_FAULT_CHECK_set_every_record := solve_failed_set

SF_FAULT_RUNS_clear_wins := apb
SF_FAULT_CHECK_clear_wins := solve_failed_event_wins

SF_FAULT_RUNS_rst_n_clears := reset_core
SF_FAULT_CHECK_rst_n_clears := solve_failed_rst_n

SF_FAULT_RUNS_reserved_read_back := apb
SF_FAULT_CHECK_reserved_read_back := reserved_bits

SF_FAULT_RUNS_enable_not_read := apb
SF_FAULT_CHECK_enable_not_read := int_enable_readback

SF_FAULT_RUNS_clear_ignored := apb
SF_FAULT_CHECK_clear_ignored := solve_failed_w1c
