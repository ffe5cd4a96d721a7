# Simulator command of the port comparison

# One thread a run, so the four runs of a comparison go side by side; {files} and {top}
# are filled in by the script
COMPARE_SIM_RUN := poppy sim --threads 1 -nospecify -f {files} --top {top}
