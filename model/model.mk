# ===========================================================================
# model.mk  Model checks of the hazard protocol
# ===========================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL    := $(.DEFAULT_GOAL)
MODEL_DIR     ?= /var/cache/stromac/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_RUMUR   ?= rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck

# Generate, compile and run one model: $(1) name, $(2) source, $(3) pass or
# the error text that the run must end with.
define model_check
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$(1).log); \
	if [ $$status -eq 124 ]; then result=timeout; \
	elif [ "$(3)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then result=pass; else result=fail; fi; \
	elif [ $$status -ne 0 ] && grep -q '$(3)' $(MODEL_DIR)/$(1).log; then result=expected-fail; \
	else result=fail; fi; \
	printf '%-20s %-14s %10s states %5s s\n' $(1) $$result "$${states:-?}" $$seconds | tee -a $(MODEL_DIR)/summary.txt; \
	case $$result in pass|expected-fail) ;; *) echo "model: $(1) $$result, see $(MODEL_DIR)/$(1).log"; exit 1;; esac
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt
	$(call model_check,messages,$(MODEL_SOURCE)/messages.m,pass)
	$(call model_check,pipeline,$(MODEL_SOURCE)/pipeline.m,pass)
	sed 's/^  DRIVE_ORDERING : true;/  DRIVE_ORDERING : false;/' $(MODEL_SOURCE)/messages.m > $(MODEL_DIR)/messages_unordered.m
	@grep -q '^  DRIVE_ORDERING : false;' $(MODEL_DIR)/messages_unordered.m || { echo "model: ordering switch not found"; exit 1; }
	$(call model_check,messages_unordered,$(MODEL_DIR)/messages_unordered.m,sector lost an earlier update)

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(MODEL_GOAL)
