# Bad input for checks/partition_budgets.py: the hold allowance is given as a
# number, where the partition's constraints name the flow's setting.
port_budget $outside port_* 530 440 30
