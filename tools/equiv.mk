# EQUIVALENCE
# EQUIV and EQUIV_REF are set in tools/tools.mk.
EQUIV_EQUAL = 0
EQUIV_DIFFERENT = 1
EQUIV_BUDGET ?= 300

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(1))))
equiv_map = $(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(1))))

# REFERENCE
# $(call EQUIV_REFERENCE,OUTPUT,TOP,LIBRARIES,BOXES,DROPPED_OUTPUTS,SOURCES)
# The box ports are written beside the output as OUTPUT.boxes.
EQUIV_REFERENCE = $(EQUIV_REF) --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(1).findings -o $(1) $(6)

# JOB
# $(call EQUIV_JOB,JOB,TOP,LIBRARIES,CLOCKS,HELD_INPUTS,PULSES,HINTS)
# Held inputs are given as NAME=VALUE. The job reads the netlist and the reference from in/ below its own folder.
# The pulse rule on clocks and resets holds only for a single clock, so PULSES=checked with more is refused.
EQUIV_JOB = $(if $(and $(filter checked,$(6)),$(word 2,$(4))),$(error pulses are checked with one clock only)) \
  sed -e "s|@TOP@|$(2)|" \
  -e "s|@LIBS@|$(call equiv_list,$(3))|" \
  -e "s|@CLOCKS@|$(call equiv_list,$(4))|" \
  -e "s|@CONSTANTS@|$(call equiv_map,$(5))|" \
  -e "s|@CONTROL_RULE@|$(if $(filter checked,$(6)),on,off)|" \
  -e "s|@HINTS@|$(call equiv_list,$(7))|" \
  -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  tools/equiv_job.yaml.in > $(1)

# RUN AND VERDICT
# $(call EQUIV_RUN,FOLDER) runs the job in its folder, which must be a real path.
EQUIV_RUN = (cd $(1) && $(EQUIV) --config job.yaml)
EQUIV_VERDICT = sed -n -e 's/^.*\] Found difference for /differs at /p' -e 's/^.*\] Verdict: /verdict: /p'
