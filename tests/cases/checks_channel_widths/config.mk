export DESIGN_NAME = solstice_voq
export TOP_PARTITION_CELL = voq_port
export CORE_AREA = 1.080 1.080 754.176 126.900
