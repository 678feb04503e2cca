# Simulator command for the project's own event-driven simulations (tests/pulse)

POPPY ?= poppy

# $(call simulate,FILE_LIST,TOP,SEED,LIBRARY_FILES,DEFINES)
# Compiles and runs in one step, four-state, at 1ns/1ps where a file sets no
# time unit, and exits 1 on $error, $fatal or a failed assertion. Library
# files give modules that are never tops. The file list's paths are relative
# to the list.
simulate = $(POPPY) sim --timescale 1ns/1ps $(addprefix -D,$(5)) $(addprefix -v ,$(4)) -F $(1) --top $(2) --seed $(3)
