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
	printf '%-26s %-14s %10s states %5s s\n' $(1) $$result "$${states:-?}" $$seconds | tee -a $(MODEL_DIR)/summary.txt; \
	case $$result in pass|expected-fail) ;; *) echo "model: $(1) $$result, see $(MODEL_DIR)/$(1).log"; exit 1;; esac
endef

# Copy a model with some constants changed: $(1) name, $(2) source, $(3)
# settings of the form NAME=value.
define model_variant
	cp $(2) $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\) [a-z]*;/\1 $$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_DIR)/$(1).m || { echo "model: switch $$name not found in $(2)"; exit 1; }; \
	done
endef

STUCK := every command is released.*violated

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt
	$(call model_check,messages,$(MODEL_SOURCE)/messages.m,pass)
	$(call model_check,pipeline,$(MODEL_SOURCE)/pipeline.m,pass)
	$(call model_variant,pipeline_base,$(MODEL_SOURCE)/pipeline.m,RAID6_OFFERS=false)
	$(call model_check,pipeline_base,$(MODEL_DIR)/pipeline_base.m,pass)

# no ordering rule in the drive DMAs
	$(call model_variant,messages_unordered,$(MODEL_SOURCE)/messages.m,DRIVE_ORDERING=false)
	$(call model_check,messages_unordered,$(MODEL_DIR)/messages_unordered.m,sector lost an earlier update)

# neighbours that hold host or drive write beats behind a drive read beat
	$(call model_variant,pipeline_host_waits,$(MODEL_SOURCE)/pipeline.m,HOST_WAITS_FOR_READ=true)
	$(call model_check,pipeline_host_waits,$(MODEL_DIR)/pipeline_host_waits.m,$(STUCK))
	$(call model_variant,pipeline_write_waits,$(MODEL_SOURCE)/pipeline.m,WRITE_WAITS_FOR_READ=true)
	$(call model_check,pipeline_write_waits,$(MODEL_DIR)/pipeline_write_waits.m,$(STUCK))
	$(call model_variant,pipeline_base_host_waits,$(MODEL_SOURCE)/pipeline.m,RAID6_OFFERS=false HOST_WAITS_FOR_READ=true)
	$(call model_check,pipeline_base_host_waits,$(MODEL_DIR)/pipeline_base_host_waits.m,pass)
	$(call model_variant,pipeline_base_write_waits,$(MODEL_SOURCE)/pipeline.m,RAID6_OFFERS=false WRITE_WAITS_FOR_READ=true)
	$(call model_check,pipeline_base_write_waits,$(MODEL_DIR)/pipeline_base_write_waits.m,pass)

# Leave the including makefile's default goal as it was.
.DEFAULT_GOAL := $(MODEL_GOAL)
