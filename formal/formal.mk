# proofs that survivors of the mutation check change no port of the design under the reset
# rules of the interface; they run for minutes to hours and stay out of make ci
FORMAL_DIR     := build/formal
FORMAL_SECONDS := 36000

.PHONY: formal-mutants formal-mutant-10 formal-mutant-10-miter formal-mutant-13 formal-mutant-108 \
	formal-mutants-bad formal-mutant-10-bad

formal-mutants: formal-mutant-10 formal-mutant-13 formal-mutant-108

# mutant 10: lemmas on the design and on the mutant alone, each assuming only those proved
# before it, then the pair compared at the ports with the epoch and release properties assumed
formal-mutant-10:
	formal/epoch.sh RATIO none $(FORMAL_DIR)/ratio $(FORMAL_SECONDS)
	formal/epoch.sh DRAIN none $(FORMAL_DIR)/drain_design $(FORMAL_SECONDS)
	formal/epoch.sh DRAIN 10 $(FORMAL_DIR)/drain_mutant_10 $(FORMAL_SECONDS)
	formal/epoch.sh FLUSH none $(FORMAL_DIR)/flush_design $(FORMAL_SECONDS)
	formal/epoch.sh FLUSH 10 $(FORMAL_DIR)/flush_mutant_10 $(FORMAL_SECONDS)
	formal/epoch.sh CONSISTENT none $(FORMAL_DIR)/consistent_design $(FORMAL_SECONDS)
	formal/epoch.sh CONSISTENT 10 $(FORMAL_DIR)/consistent_mutant_10 $(FORMAL_SECONDS)
	formal/epoch.sh RELEASE none $(FORMAL_DIR)/release_design $(FORMAL_SECONDS)
	formal/prove.sh joined 10 $(FORMAL_DIR)/joined_mutant_10 $(FORMAL_SECONDS) bmc3

# mutant 10 against the design in one model of the command path, which the engine has not decided
formal-mutant-10-miter:
	formal/prove.sh command_path 10 $(FORMAL_DIR)/mutant_10 $(FORMAL_SECONDS)

formal-mutant-13:
	formal/prove.sh slave 13 $(FORMAL_DIR)/mutant_13 $(FORMAL_SECONDS)

formal-mutant-108:
	formal/prove.sh tcmd 108 $(FORMAL_DIR)/mutant_108 $(FORMAL_SECONDS)

# failing copies of the proofs against the design, each of which must end in a counterexample:
# a staged-word condition without its staged term, and the slave's epoch check inverted
formal-mutants-bad:
	! formal/prove.sh tcmd bad_stage $(FORMAL_DIR)/bad_stage 3600
	grep -q 'was asserted' $(FORMAL_DIR)/bad_stage/proof.log
	! formal/prove.sh slave bad_epoch $(FORMAL_DIR)/bad_epoch 3600
	grep -q 'was asserted' $(FORMAL_DIR)/bad_epoch/proof.log
	@echo "formal-mutants-bad: both failing copies give a counterexample"

# failing copies of the proofs of mutant 10, each of which must end in a counterexample: each
# lemma spoiled (no slack in the clock ratio, the core side drained after 12 edges, the path
# empty 8 hclk edges into the bus reset), a table command unit that returns the inverted epoch,
# a command queue whose read pointer the combined reset does not clear, and mutant 10 with
# STATUS bit 0 inverted; the spoiled lemmas and the pair run bounded model checking, which can
# only find a counterexample
formal-mutant-10-bad:
	! formal/epoch.sh RATIO none $(FORMAL_DIR)/ratio_spoiled $(FORMAL_SECONDS) spoiled
	grep -q 'was asserted' $(FORMAL_DIR)/ratio_spoiled/proof.log
	! formal/epoch.sh DRAIN none $(FORMAL_DIR)/drain_spoiled $(FORMAL_SECONDS) spoiled bmc3
	grep -q 'was asserted' $(FORMAL_DIR)/drain_spoiled/proof.log
	! formal/epoch.sh FLUSH none $(FORMAL_DIR)/flush_spoiled $(FORMAL_SECONDS) spoiled bmc3
	grep -q 'was asserted' $(FORMAL_DIR)/flush_spoiled/proof.log
	! formal/epoch.sh CONSISTENT bad_return $(FORMAL_DIR)/bad_return $(FORMAL_SECONDS)
	grep -q 'was asserted' $(FORMAL_DIR)/bad_return/proof.log
	! formal/epoch.sh RELEASE bad_rptr $(FORMAL_DIR)/bad_rptr $(FORMAL_SECONDS)
	grep -q 'was asserted' $(FORMAL_DIR)/bad_rptr/proof.log
	! formal/prove.sh joined bad_join $(FORMAL_DIR)/bad_join $(FORMAL_SECONDS) bmc3
	grep -q 'was asserted' $(FORMAL_DIR)/bad_join/proof.log
	@echo "formal-mutant-10-bad: every failing copy gives a counterexample"
