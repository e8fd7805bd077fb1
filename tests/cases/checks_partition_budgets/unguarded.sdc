# Bad input for checks/partition_budgets.py: the allowance is set for every
# mode, so sign-off would read a minimum of -30 ps.
set voq_port_input_allowance {30 60}
port_budget $outside port_* 530 440 $voq_port_input_allowance
