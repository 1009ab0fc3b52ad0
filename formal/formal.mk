# proofs that survivors of the mutation check change no port of the design under the reset
# rules of the interface; they run for minutes to hours and stay out of make ci
FORMAL_DIR     := build/formal
FORMAL_SECONDS := 36000

.PHONY: formal-mutants formal-mutant-10 formal-mutant-10-miter formal-mutant-13 formal-mutant-108 \
	formal-mutants-bad formal-mutant-10-bad

formal-mutants: formal-mutant-10 formal-mutant-13 formal-mutant-108

# mutant 10: the release property on the design, and the epoch property on the design and on
# the mutant, which is undecided so far
formal-mutant-10:
	formal/epoch.sh RELEASE none $(FORMAL_DIR)/release_design $(FORMAL_SECONDS)
	formal/epoch.sh EPOCH none $(FORMAL_DIR)/epoch_design $(FORMAL_SECONDS)
	formal/epoch.sh EPOCH 10 $(FORMAL_DIR)/epoch_mutant_10 $(FORMAL_SECONDS)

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

# failing copies of the properties of mutant 10: a table command unit that returns the
# inverted epoch, and a command queue whose read pointer the combined reset does not clear
formal-mutant-10-bad:
	! formal/epoch.sh EPOCH bad_return $(FORMAL_DIR)/bad_return $(FORMAL_SECONDS)
	grep -q 'was asserted' $(FORMAL_DIR)/bad_return/proof.log
	! formal/epoch.sh RELEASE bad_rptr $(FORMAL_DIR)/bad_rptr $(FORMAL_SECONDS)
	grep -q 'was asserted' $(FORMAL_DIR)/bad_rptr/proof.log
	@echo "formal-mutant-10-bad: both failing copies give a counterexample"
