# FOUR-STATE SIMULATION
# The checks fill in {top} and {files} and add their own plusargs. Specify
# blocks of the cell models are left out, and the run keeps to two threads.
FOUR_STATE_SIM := poppy sim -nospecify --threads 2 --build-threads 2 --seed 1 --top {top} -f {files}
