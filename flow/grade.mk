# speed grade
# The released grade (117.5 MHz) builds into build/LEVEL and is signed off as LEVEL. The 130 MHz
# grade, chosen by GRADE=130 on make's command line, builds the same RTL into build/LEVEL_130 and
# is signed off as LEVEL_130. Its constraints take the core period from sdc/grade.tcl, which reads
# GRADE from the environment, and its layout takes the grade's settings from
# flow/LEVEL/grade_130.tcl on top of the released ones.
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
TE_NAME := track_engine$(G)
CHIP_NAME := otb_chip$(G)
export GRADE

# core_clk's period of the grade, as sdc/grade.tcl gives it
CORE_PERIOD_NS := $(shell awk -v grade='$(if $(GRADE),$(GRADE),"")' '$$1 == grade && $$2 ~ /^\{/ {sub(/^\{/, "", $$2); print $$2}' sdc/grade.tcl)
ifeq ($(CORE_PERIOD_NS),)
$(error speed grade: sdc/grade.tcl has no grade '$(GRADE)')
endif

# the testbench's core period in a grade's own simulations; the released grade runs at its default
ifneq ($(GRADE),)
export SIM_PERIOD_NS := $(CORE_PERIOD_NS)
endif
