# ----------------------------------------------------------------------------
# formal.mk : proof of the register front end's surviving mutant
# ----------------------------------------------------------------------------

FORMAL_BUILD = build/formal/reg_front

# The mutant that the top's sign-off run of 3da0f35 left alive: ~acknowledge
# held at 1 in the start term
REG_FRONT_LINE   = assign start = reg_req & ~active & ~acknowledge;
REG_FRONT_MUTANT = assign start = reg_req \& ~active \& 1'b1;

.PHONY: reg-front-proof reg-front-proof-case

$(FORMAL_BUILD)/.copied: rtl/top_reg_front.v rtl/lib/sync_2ff.v tests/formal/reg_front_miter.sv \
                         tests/formal/reg_front_mutant.sby
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	cp $^ $(FORMAL_BUILD)/
	grep -qF '$(REG_FRONT_LINE)' $(FORMAL_BUILD)/top_reg_front.v || \
	    { echo "reg-front-proof: the mutated line is not in the source"; exit 1; }
	sed -e 's/^module top_reg_front (/module top_reg_front_mutant (/' \
	    -e "s/$(REG_FRONT_LINE)/$(REG_FRONT_MUTANT)/" \
	    $(FORMAL_BUILD)/top_reg_front.v > $(FORMAL_BUILD)/top_reg_front_mutant.v
	grep -q "1'b1;" $(FORMAL_BUILD)/top_reg_front_mutant.v && \
	    grep -q '^module top_reg_front_mutant' $(FORMAL_BUILD)/top_reg_front_mutant.v || \
	    { echo "reg-front-proof: the mutant was not made"; exit 1; }
	touch $@

# The proof must end in PASS, and all three covers must be reached, so that
# the host and reset rules leave the accesses, the mutant's case and the
# repeat after a core reset possible
reg-front-proof: $(FORMAL_BUILD)/.copied
	cd $(FORMAL_BUILD) && sby -f reg_front_mutant.sby proof > proof.log 2>&1; \
	    grep -E 'summary|DONE' proof.log | tail -4; \
	    [ "$$(cut -d' ' -f1 reg_front_mutant_proof/status 2>/dev/null)" = PASS ] || \
	    { echo "reg-front-proof: the proof did not pass"; exit 1; }
	cd $(FORMAL_BUILD) && sby -f reg_front_mutant.sby reach > reach.log 2>&1; \
	    grep -E 'Reached cover|DONE' reach.log | tail -4; \
	    [ "$$(cut -d' ' -f1 reg_front_mutant_reach/status 2>/dev/null)" = PASS ] && \
	    [ "$$(grep -c 'Reached cover statement' reach.log)" -ge 3 ] || \
	    { echo "reg-front-proof: a cover was not reached"; exit 1; }

# Without the host rules the mutant must show at a port
reg-front-proof-case: $(FORMAL_BUILD)/.copied
	cd $(FORMAL_BUILD) && sby -f reg_front_mutant.sby case > case.log 2>&1; \
	    grep -E 'summary|DONE|Assert failed' case.log | tail -4; \
	    [ "$$(cut -d' ' -f1 reg_front_mutant_case/status 2>/dev/null)" = FAIL ] || \
	    { echo "reg-front-proof-case: the miter did not reject the mutant without the host rules"; exit 1; }
