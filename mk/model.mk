# Ordering models

MODEL_SOURCE := model/ordering
MODEL_BUILD := build/model/ordering
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# Each check is model:variant:expected, where expected is "pass" or the
# message that the bad variant must produce, with dots for spaces.
MODEL_CHECKS := \
  messages:0:pass \
  messages:1:every.command.and.write.finishes \
  messages:2:resolve.reads.data.of.another.epoch \
  messages:3:resolve.reads.data.of.another.epoch \
  messages:4:resolve.reads.data.of.another.epoch \
  messages:5:no.write.lost \
  messages:6:writes.to.one.pixel.out.of.order \
  pipeline:0:pass \
  pipeline:3:write.overtakes.a.read.of.an.earlier.resolve \
  pipeline:4:write.applied.twice \
  pipeline:5:ring.read.waits.beyond.its.bound \
  pipeline:6:write.arrives.at.a.full.queue

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@printf '%s\n' $(MODEL_CHECKS) | while IFS=: read -r name variant expected; do \
	  base=$(MODEL_BUILD)/$$name-$$variant; \
	  echo "model: $$name variant $$variant, expecting $$expected"; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $(MODEL_SOURCE)/$$name.m > $$base.m || exit 1; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $$base.c $$base.m > $$base.rumur.log 2>&1 || { echo "model: rumur failed on $$base.m"; exit 1; }; \
	  $(MODEL_CC) -O2 -mcx16 -std=c11 -o $$base $$base.c -lpthread || { echo "model: compile failed on $$base.c"; exit 1; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$$base > $$base.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep 'rules fired in' $$base.log | grep -v thread | sed 's/^[[:space:]]*//'); \
	  echo "model: $$name variant $$variant exit $$code after $$seconds s: $$states"; \
	  if [ $$code -eq 124 ]; then echo "model: FAIL, $$name ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$code -ne 0 ] || ! grep -q 'No error found' $$base.log; then echo "model: FAIL, see $$base.log"; exit 1; fi; \
	  else \
	    if [ $$code -eq 0 ] || ! grep -q "$$expected" $$base.log; then echo "model: FAIL, bad variant not caught, see $$base.log"; exit 1; fi; \
	  fi; \
	done
	@echo "model: all checks behaved as expected"
