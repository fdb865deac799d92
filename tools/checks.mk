# Simulator command lines of the own checks

# Four states from X, with specify paths and timing checks off, so that the
# kit's cell models run without delays. {seed} is filled in for each run.
CHECK_SIMULATOR := poppy
check_sim = $(CHECK_SIMULATOR) sim -nospecify --threads $(THREADS) --seed {seed} --top $(1) $(2)
sim_define = -D$(1)
sim_file_list = -f $(1)

# Version line for the records
CHECK_TOOL_VERSIONS := $(CHECK_SIMULATOR) --version

# Pin check: an instance port that is left out or connected to nothing
# stops the run at elaboration. Every other lint is turned off first, so
# that the bench's width truncations do not stop it too.
SIM_PIN_CHECKS := --verilator-lints -Wno-lint -Wno-style -Wwarn-PINMISSING -Wwarn-PINCONNECTEMPTY
check_sim_pins = $(call check_sim,$(1),$(SIM_PIN_CHECKS) $(2))
CHECK_PIN_MESSAGE := a port is left out
