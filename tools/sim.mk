# Simulator options of the project's own checks, included by tb/checks.mk after tools.mk

# One thread a run, so that a check can go beside a sign-off run
SIM_THREADS ?= 1
SIM_RUN = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists run without their cells' timing
SIM_GATE = -nospecify

# The RTL's assertions read rst_n, which is unknown in the first cycles of a four-state start
SIM_NO_ASSERT = --no-assert

SIM_TOP = --top
SIM_DEFINE = -D
SIM_INCDIR = -I
SIM_FILELIST = -f

# Random start state of one module and all below it: $(1) seed, $(2) module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Random start: the design under test runs in two states from random values, seeded
# by the number appended, while the bench stays in four
SIM_RANDOM_START = --two-state=random:
SIM_RANDOM_PART = --two-state-module
