# SIMULATION COMMAND OF THE PROJECT'S OWN CHECKS
# $(call check_simulation,FILE_LIST,TOPS) compiles and runs at once, in four
# states, with the cell models' timing off. It exits non-zero on $fatal,
# $error or a failed assertion.
RUN_SIMULATION ?= poppy sim
CHECK_THREADS = 2
check_simulation = $(RUN_SIMULATION) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  -f $(1) $(foreach top,$(2),--top $(top))

# $(call random_start,N) starts every register of the design from the
# N-th random two-state value instead of X.
random_start = --two-state=random:$(1) --two-state-module dbf

# LAYOUT TOOL OPTIONS
# A dump of the netlist's nets gives its activity to the pins on each net
# only with this option.
CHECK_VCD_OPTIONS = -nets
