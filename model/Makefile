# Murphi models of the release protocol, checked with rumur
#   make -C model            every configuration must finish with no error
#   make -C model mutants    every planted bug must be found

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= gcc

RUMUR_COMMAND = $(RUMUR) --threads $(THREADS) --pack-state off --value-type int32_t --colour off
CC_COMMAND    = $(CC) -O2 -mcx16

CONFIGURATIONS = $(shell awk '!/^\#/ && NF { print $$1 }' configs.txt)
MUTANTS        = $(shell awk -F'|' '!/^\#/ && NF { split($$1, f, " "); print f[1] ":" f[2] }' mutants.txt)

.PHONY: all mutants clean

all:
	@status=0; \
	for config in $(CONFIGURATIONS); do \
	  ./check.sh $$config 0 $(BUILD) $(LIMIT) "$(RUMUR_COMMAND)" "$(CC_COMMAND)" || status=1; \
	done; \
	exit $$status

mutants:
	@status=0; \
	for entry in $(MUTANTS); do \
	  ./check.sh $${entry%%:*} $${entry##*:} $(BUILD) $(LIMIT) "$(RUMUR_COMMAND)" "$(CC_COMMAND)" || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
