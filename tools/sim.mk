# Simulator command for the project's own event-driven simulations (tests/pulse)

POPPY ?= poppy

# $(call simulate,FILE_LIST,TOP,SEED,LIBRARY_FILES,DEFINES)
# Compiles and runs in one step, four-state, at 1ns/1ps where a file sets no
# time unit, and exits 1 on $error, $fatal or a failed assertion. Library
# files give modules that are never tops. The file list's paths are relative
# to the list.
simulate = $(POPPY) sim --timescale 1ns/1ps $(addprefix -D,$(5)) $(addprefix -v ,$(4)) -F $(1) --top $(2) --seed $(3)

# $(call simulate_pinned,FILE_LIST,TOP,SEED,LIBRARY_FILES,DEFINES,THREADS)
# The same with the simulation and its build held to THREADS threads.
simulate_pinned = $(call simulate,$(1),$(2),$(3),$(4),$(5)) --threads $(6) --build-threads $(6)

# $(call simulate_sdf,FILE_LIST,TOP,SEED,LIBRARY_FILES,DEFINES,THREADS,SDF,SCOPE)
# Gate-level run with the cells' delays and wires from SDF, annotated at SCOPE. Timing checks are
# off: the synchronizers' first stages sample pins that change at any time, and a check there
# would turn the flop to X where silicon settles to 0 or 1.
simulate_sdf = $(call simulate_pinned,$(1),$(2),$(3),$(4),$(5),$(6)) -sdf $(8)=$(7) -notimingchecks
