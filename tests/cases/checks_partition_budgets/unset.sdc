# Bad input for checks/partition_budgets.py: the allowance is used without a
# setting of 0 for sign-off's modes.
port_budget $outside port_* 530 440 $voq_port_input_allowance
