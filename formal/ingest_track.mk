# INGEST AND TRACK MUTANT PROOFS
# proofs_ingest_track runs the proofs on the base and on the ECO revisions, and fails
# when one does not pass. proofs_ingest_track_revisions runs the revisions' proofs alone.
# proofs_ingest_track_negative runs each proof where it must fail, and fails when it
# does not: sby's expect fail turns the expected failure into a pass.
SBY ?= sby
INGEST_TRACK_BUILD := build/formal

.PHONY: proofs_ingest_track proofs_ingest_track_revisions proofs_ingest_track_negative

# MUTANT COPIES
$(INGEST_TRACK_BUILD)/track_mutants/host_ack/ulr_track_mutant.sv: rtl/ulr_track.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_track_mutant --line 234 \
	  --old "(host_op == OpRead)" --new "({host_op[1], 1'b0} == OpRead)"

$(INGEST_TRACK_BUILD)/track_mutants/host_op_high/ulr_track_mutant.sv: rtl/ulr_track.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_track_mutant --line 234 \
	  --old "(host_op == OpRead)" --new "({1'b0, host_op[0]} == OpRead)"

# The CORDIC busy mutant drops busy's line from the reset branch, and its tracking unit
# takes that CORDIC. The step_kept copy also drops the start's step line, so a start
# during a stray run keeps the stray run's step.
$(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_cordic_mutant.sv: rtl/ulr_cordic.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_cordic_mutant --line 66 \
	  --old "busy    <= 1'b0;" --new ""

$(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_track_mutant.sv: rtl/ulr_track.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_track_mutant --line 252 \
	  --old "ulr_cordic u_cordic" --new "ulr_cordic_mutant u_cordic"

$(INGEST_TRACK_BUILD)/track_mutants/cordic_step_kept/ulr_cordic_mutant.sv: \
  $(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_cordic_mutant.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_cordic_mutant --line 77 \
	  --old "step    <= '0;" --new ""

$(INGEST_TRACK_BUILD)/ingest_mutants/fill_en/ulr_ingest_mutant.sv: rtl/ulr_ingest.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_ingest_mutant --line 125 \
	  --old "store & ~sample_now[0]" --new "1'b1 & ~sample_now[0]"

$(INGEST_TRACK_BUILD)/ingest_mutants/fill_odd/ulr_ingest_mutant.sv: rtl/ulr_ingest.sv formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py $< $@ --module ulr_ingest_mutant --line 125 \
	  --old "store & sample_now[0]" --new "1'b1 & sample_now[0]"

# TRACK HOST_ACK
TRACK_HOST_ACK_SOURCES := formal/track_host_ack.sby formal/track_host_ack.sv formal/track_state.ys formal/ingest_track_cells.sv \
  rtl/ulr_regs.sv rtl/ulr_track.sv rtl/ulr_cordic.sv rtl/ulr_clock_gate.sv \
  $(INGEST_TRACK_BUILD)/track_mutants/host_ack/ulr_track_mutant.sv

# STATE COVERAGE
# $(call miter_state_check,RUN,TOP,ORIGINAL_PROBES,MUTANT_PROBES) fails when a register or
# latch of either copy in RUN's model is not tied to its probes. It runs whatever sby
# returned, so a new register in the RTL shows even while the proof fails.
define miter_state_check
python3 formal/miter_state_check.py $(INGEST_TRACK_BUILD)/$(1)/model/design.il --top $(2) \
  --copy u_original=$(3) --copy u_mutant=$(4)
endef

# A proof leaves a stamp beside its sby folder only when sby returns 0 and, for a miter
# task, the state check passes. The point tasks' models keep the original's cone alone.
# The miter takes the point task's result as proven, so it runs only after it.
define track_host_ack_state_check
$(if $(filter miter%,$(1)),$(call miter_state_check,track_host_ack_$(1),track_host_ack,original_state,mutant_state),true)
endef

define track_host_ack_task
$$(INGEST_TRACK_BUILD)/track_host_ack_$(1).stamp: $$(TRACK_HOST_ACK_SOURCES) $(2) formal/miter_state_check.py
	$$(SBY) -f formal/track_host_ack.sby $(1) -d $$(INGEST_TRACK_BUILD)/track_host_ack_$(1); status=$$$$?; \
	  $$(call track_host_ack_state_check,$(1)) && exit $$$$status
	touch $$@
endef

$(eval $(call track_host_ack_task,point,))
$(eval $(call track_host_ack_task,miter,$(INGEST_TRACK_BUILD)/track_host_ack_point.stamp))
$(eval $(call track_host_ack_task,point_without_protocol,))
$(eval $(call track_host_ack_task,miter_host_op_high,$(INGEST_TRACK_BUILD)/track_mutants/host_op_high/ulr_track_mutant.sv))

# TRACK CORDIC BUSY
# The host_ack harness with the CORDIC busy checks, on the base only: the ECO patches
# change neither ulr_cordic.sv nor ulr_track.sv. Every task's model has both units' state
# tied, so each gets the state check. The miter_step_kept and outputs_step_kept tasks
# must fail, on the copy that keeps step at a start.
TRACK_CORDIC_BUSY_SOURCES := formal/track_cordic_busy.sby formal/track_cordic_busy.sv formal/track_host_ack.sv \
  formal/track_state.ys formal/ingest_track_cells.sv rtl/ulr_regs.sv rtl/ulr_track.sv rtl/ulr_cordic.sv rtl/ulr_clock_gate.sv \
  $(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_track_mutant.sv

define track_cordic_busy_task
$$(INGEST_TRACK_BUILD)/track_cordic_busy_$(1).stamp: $$(TRACK_CORDIC_BUSY_SOURCES) $(2) formal/miter_state_check.py
	$$(SBY) -f formal/track_cordic_busy.sby $(1) -d $$(INGEST_TRACK_BUILD)/track_cordic_busy_$(1); status=$$$$?; \
	  $$(call miter_state_check,track_cordic_busy_$(1),track_host_ack,original_state,mutant_state) && exit $$$$status
	touch $$@
endef

$(eval $(call track_cordic_busy_task,miter,$(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_cordic_mutant.sv))
$(eval $(call track_cordic_busy_task,stray,$(INGEST_TRACK_BUILD)/track_mutants/cordic_busy/ulr_cordic_mutant.sv))
$(eval $(call track_cordic_busy_task,miter_step_kept,$(INGEST_TRACK_BUILD)/track_mutants/cordic_step_kept/ulr_cordic_mutant.sv))
$(eval $(call track_cordic_busy_task,outputs_step_kept,$(INGEST_TRACK_BUILD)/track_mutants/cordic_step_kept/ulr_cordic_mutant.sv))

# INGEST FILL_EN
INGEST_FILL_EN_SOURCES := formal/ingest_fill_en.sby formal/ingest_fill_en.sv formal/ingest_fill_en_shadow.sv formal/ingest_track_cells.sv \
  $(sort $(wildcard rtl/*.sv))

# The point task takes the words and reads tasks' results as proven.
define ingest_fill_en_task
$$(INGEST_TRACK_BUILD)/ingest_fill_en_$(1).stamp: $$(INGEST_FILL_EN_SOURCES) $(2)
	$$(SBY) -f formal/ingest_fill_en.sby $(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_$(1)
	touch $$@
endef

$(eval $(call ingest_fill_en_task,words,))
$(eval $(call ingest_fill_en_task,reads,))
$(eval $(call ingest_fill_en_task,point,$(INGEST_TRACK_BUILD)/ingest_fill_en_words.stamp $(INGEST_TRACK_BUILD)/ingest_fill_en_reads.stamp))
$(eval $(call ingest_fill_en_task,words_other_buffer,))
$(eval $(call ingest_fill_en_task,point_reads_free,))

# INGEST FILL_EN TIE
INGEST_FILL_EN_TIE_SOURCES := formal/ingest_fill_en_tie.sby formal/ingest_fill_en_tie.sv formal/ingest_fill_en_routing.sv \
  formal/ingest_fill_en_shadow.sv formal/ingest_track_cells.sv $(sort $(wildcard rtl/*.sv))

# The routing task holds no copies, so only the pair tasks get the state check.
TIE_ORIGINAL_PROBES := original_state,original_outputs,original_fill_en
TIE_MUTANT_PROBES := mutant_state,mutant_outputs,mutant_fill_en

define ingest_fill_en_tie_state_check
$(if $(filter routing%,$(1)),true,$(call miter_state_check,ingest_fill_en_tie_$(1),ingest_fill_en_tie,$(TIE_ORIGINAL_PROBES),$(TIE_MUTANT_PROBES)))
endef

define ingest_fill_en_tie_task
$$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_$(1).stamp: $$(INGEST_FILL_EN_TIE_SOURCES) $(2) formal/miter_state_check.py
	$$(SBY) -f formal/ingest_fill_en_tie.sby $(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_$(1); status=$$$$?; \
	  $$(call ingest_fill_en_tie_state_check,$(1)) && exit $$$$status
	touch $$@
endef

$(eval $(call ingest_fill_en_tie_task,mutant,$(INGEST_TRACK_BUILD)/ingest_mutants/fill_en/ulr_ingest_mutant.sv))
$(eval $(call ingest_fill_en_tie_task,routing,))
$(eval $(call ingest_fill_en_tie_task,odd_enable,$(INGEST_TRACK_BUILD)/ingest_mutants/fill_odd/ulr_ingest_mutant.sv))

# REVISIONS
# The same proofs on the ECO revisions' source copies: mutant A (fill_en) on revision B
# (eco1), mutant B (host_ack) on revisions B and C (eco2). Each revision's mutant copy
# is written from that revision's file, and each task reads every other module from the
# same copy. A revision task is the base task's name with _REV, and its run folder and
# stamp take the same suffix.
INGEST_TRACK_HOST_ACK_REVISIONS := eco1 eco2
INGEST_TRACK_FILL_EN_REVISIONS := eco1

# $(call ingest_track_host_ack_revision,REV)
define ingest_track_host_ack_revision
$$(INGEST_TRACK_BUILD)/$(1)/track_mutants/host_ack/ulr_track_mutant.sv: build/$(1)/src/design.json formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py build/$(1)/src/rtl/ulr_track.sv $$@ --module ulr_track_mutant --line 234 \
	  --old "(host_op == OpRead)" --new "({host_op[1], 1'b0} == OpRead)"

TRACK_HOST_ACK_SOURCES_$(1) := formal/track_host_ack.sby formal/track_host_ack.sv formal/track_state.ys formal/ingest_track_cells.sv \
  build/$(1)/src/design.json $$(INGEST_TRACK_BUILD)/$(1)/track_mutants/host_ack/ulr_track_mutant.sv

$$(INGEST_TRACK_BUILD)/track_host_ack_point_$(1).stamp: $$(TRACK_HOST_ACK_SOURCES_$(1))
	$$(SBY) -f formal/track_host_ack.sby point_$(1) -d $$(INGEST_TRACK_BUILD)/track_host_ack_point_$(1)
	touch $$@

$$(INGEST_TRACK_BUILD)/track_host_ack_miter_$(1).stamp: $$(TRACK_HOST_ACK_SOURCES_$(1)) $$(INGEST_TRACK_BUILD)/track_host_ack_point_$(1).stamp \
  formal/miter_state_check.py
	$$(SBY) -f formal/track_host_ack.sby miter_$(1) -d $$(INGEST_TRACK_BUILD)/track_host_ack_miter_$(1); status=$$$$?; \
	  $$(call miter_state_check,track_host_ack_miter_$(1),track_host_ack,original_state,mutant_state) && exit $$$$status
	touch $$@
endef

# $(call ingest_track_fill_en_revision,REV)
define ingest_track_fill_en_revision
$$(INGEST_TRACK_BUILD)/$(1)/ingest_mutants/fill_en/ulr_ingest_mutant.sv: build/$(1)/src/design.json formal/ingest_track_mutate.py
	python3 formal/ingest_track_mutate.py build/$(1)/src/rtl/ulr_ingest.sv $$@ --module ulr_ingest_mutant --line 125 \
	  --old "store & ~sample_now[0]" --new "1'b1 & ~sample_now[0]"

INGEST_FILL_EN_SOURCES_$(1) := formal/ingest_fill_en.sby formal/ingest_fill_en.sv formal/ingest_fill_en_shadow.sv \
  formal/ingest_track_cells.sv build/$(1)/src/design.json
INGEST_FILL_EN_TIE_SOURCES_$(1) := formal/ingest_fill_en_tie.sby formal/ingest_fill_en_tie.sv formal/ingest_fill_en_routing.sv \
  formal/ingest_fill_en_shadow.sv formal/ingest_track_cells.sv build/$(1)/src/design.json

$$(INGEST_TRACK_BUILD)/ingest_fill_en_words_$(1).stamp: $$(INGEST_FILL_EN_SOURCES_$(1))
	$$(SBY) -f formal/ingest_fill_en.sby words_$(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_words_$(1)
	touch $$@

$$(INGEST_TRACK_BUILD)/ingest_fill_en_reads_$(1).stamp: $$(INGEST_FILL_EN_SOURCES_$(1))
	$$(SBY) -f formal/ingest_fill_en.sby reads_$(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_reads_$(1)
	touch $$@

$$(INGEST_TRACK_BUILD)/ingest_fill_en_point_$(1).stamp: $$(INGEST_FILL_EN_SOURCES_$(1)) \
  $$(INGEST_TRACK_BUILD)/ingest_fill_en_words_$(1).stamp $$(INGEST_TRACK_BUILD)/ingest_fill_en_reads_$(1).stamp
	$$(SBY) -f formal/ingest_fill_en.sby point_$(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_point_$(1)
	touch $$@

$$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_mutant_$(1).stamp: $$(INGEST_FILL_EN_TIE_SOURCES_$(1)) \
  $$(INGEST_TRACK_BUILD)/$(1)/ingest_mutants/fill_en/ulr_ingest_mutant.sv formal/miter_state_check.py
	$$(SBY) -f formal/ingest_fill_en_tie.sby mutant_$(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_mutant_$(1); status=$$$$?; \
	  $$(call ingest_fill_en_tie_state_check,mutant_$(1)) && exit $$$$status
	touch $$@

$$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_routing_$(1).stamp: $$(INGEST_FILL_EN_TIE_SOURCES_$(1))
	$$(SBY) -f formal/ingest_fill_en_tie.sby routing_$(1) -d $$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_routing_$(1)
	touch $$@
endef

$(foreach rev,$(INGEST_TRACK_HOST_ACK_REVISIONS),$(eval $(call ingest_track_host_ack_revision,$(rev))))
$(foreach rev,$(INGEST_TRACK_FILL_EN_REVISIONS),$(eval $(call ingest_track_fill_en_revision,$(rev))))

proofs_ingest_track_revisions: \
  $(foreach rev,$(INGEST_TRACK_HOST_ACK_REVISIONS),$(foreach task,point miter,$(INGEST_TRACK_BUILD)/track_host_ack_$(task)_$(rev).stamp)) \
  $(foreach rev,$(INGEST_TRACK_FILL_EN_REVISIONS),$(foreach task,words reads point,$(INGEST_TRACK_BUILD)/ingest_fill_en_$(task)_$(rev).stamp) \
    $(foreach task,mutant routing,$(INGEST_TRACK_BUILD)/ingest_fill_en_tie_$(task)_$(rev).stamp))

# ALL PROOFS
# The base and every revision.
proofs_ingest_track: proofs_ingest_track_revisions $(INGEST_TRACK_BUILD)/track_host_ack_point.stamp $(INGEST_TRACK_BUILD)/track_host_ack_miter.stamp \
  $(INGEST_TRACK_BUILD)/track_cordic_busy_miter.stamp $(INGEST_TRACK_BUILD)/track_cordic_busy_stray.stamp \
  $(INGEST_TRACK_BUILD)/ingest_fill_en_words.stamp $(INGEST_TRACK_BUILD)/ingest_fill_en_reads.stamp \
  $(INGEST_TRACK_BUILD)/ingest_fill_en_point.stamp $(INGEST_TRACK_BUILD)/ingest_fill_en_tie_mutant.stamp \
  $(INGEST_TRACK_BUILD)/ingest_fill_en_tie_routing.stamp

proofs_ingest_track_negative: $(INGEST_TRACK_BUILD)/track_host_ack_point_without_protocol.stamp \
  $(INGEST_TRACK_BUILD)/track_host_ack_miter_host_op_high.stamp $(INGEST_TRACK_BUILD)/track_cordic_busy_miter_step_kept.stamp \
  $(INGEST_TRACK_BUILD)/track_cordic_busy_outputs_step_kept.stamp $(INGEST_TRACK_BUILD)/ingest_fill_en_words_other_buffer.stamp \
  $(INGEST_TRACK_BUILD)/ingest_fill_en_point_reads_free.stamp $(INGEST_TRACK_BUILD)/ingest_fill_en_tie_odd_enable.stamp
