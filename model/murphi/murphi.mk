# PROTOCOL MODELS

MURPHI_DIR := model/murphi
MURPHI_BUILD := $(or $(BUILD),build)/murphi
MURPHI_RUN := MURPHI_THREADS=2 MURPHI_TIMEOUT=300 sh $(MURPHI_DIR)/run.sh

# Hits that keep their record need packets that saturate at 3, which the ticking time base
# makes too large a search, so this size holds the time base
PIPELINE_TWO_SETS := SETS=2 BUFFER=2 SATURATION=3 TICKS=0

# The revised revision lets a descriptor close its record. Its searches run past five
# minutes, so they stay out of make model and have a limit long enough to finish.
MURPHI_REVISED_RUN := MURPHI_THREADS=2 MURPHI_TIMEOUT=7200 sh $(MURPHI_DIR)/run.sh

.PHONY: model murphi murphi-install murphi-revised

model: murphi

murphi-install:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@command -v rumur > /dev/null

# Each seeded fault must be caught by the check named after it.
murphi: murphi-install
	$(MURPHI_RUN) messages 0 $(MURPHI_BUILD)
	$(MURPHI_RUN) pipeline 0 $(MURPHI_BUILD)
	$(MURPHI_RUN) pipeline 0 $(MURPHI_BUILD) '' pipeline_two_sets $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) messages 1 $(MURPHI_BUILD) 'one transaction per line'
	$(MURPHI_RUN) messages 2 $(MURPHI_BUILD) 'every packet in exactly one place'
	$(MURPHI_RUN) messages 3 $(MURPHI_BUILD) 'the eviction path drains'
	$(MURPHI_RUN) messages 4 $(MURPHI_BUILD) 'one open queue entry per flow'
	$(MURPHI_RUN) messages 5 $(MURPHI_BUILD) 'a line holds only its own flows'
	$(MURPHI_RUN) messages 6 $(MURPHI_BUILD) 'R with no read outstanding'
	$(MURPHI_RUN) messages 7 $(MURPHI_BUILD) 'B with no write outstanding'
	$(MURPHI_RUN) pipeline 1 $(MURPHI_BUILD) 'S3 uses a record that nobody read or forwarded'
	$(MURPHI_RUN) pipeline 2 $(MURPHI_BUILD) 'S3 scans a way that nobody read'
	$(MURPHI_RUN) pipeline 3 $(MURPHI_BUILD) 'scan eviction finds the FIFO full' pipeline_fault3 FIFO_DEPTH=2
	$(MURPHI_RUN) pipeline 4 $(MURPHI_BUILD) 'S3 decides on a stale view'
	$(MURPHI_RUN) pipeline 5 $(MURPHI_BUILD) 'S3 sees a stale valid bit'
	$(MURPHI_RUN) pipeline 6 $(MURPHI_BUILD) 'hold the reference'
	$(MURPHI_RUN) pipeline 7 $(MURPHI_BUILD) 'no tag in two ways'
	$(MURPHI_RUN) pipeline 8 $(MURPHI_BUILD) 'one buffer entry per set and way' pipeline_fault8 $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) pipeline 9 $(MURPHI_BUILD) 'S3 chooses a victim that nobody read'
	$(MURPHI_RUN) pipeline 10 $(MURPHI_BUILD) 'S3 chooses a victim that nobody read'
	$(MURPHI_RUN) pipeline 11 $(MURPHI_BUILD) 'S3 sees a stale update order'
	$(MURPHI_RUN) pipeline 12 $(MURPHI_BUILD) 'S3 writes a way that S1 reads' pipeline_fault12 $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) pipeline 13 $(MURPHI_BUILD) 'two writes to one way in a cycle' pipeline_fault13 $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) pipeline 14 $(MURPHI_BUILD) 'no tag in two ways' pipeline_fault14 $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) pipeline 15 $(MURPHI_BUILD) 'partial tags hold the tags of valid ways' pipeline_fault15 $(PIPELINE_TWO_SETS)
	$(MURPHI_RUN) pipeline 16 $(MURPHI_BUILD) 'scan eviction finds the FIFO full' pipeline_fault16 FIFO_DEPTH=2
	$(MURPHI_RUN) pipeline 17 $(MURPHI_BUILD) 'scan eviction finds the FIFO full' pipeline_fault17 FIFO_DEPTH=2

murphi-revised: murphi-install
	$(MURPHI_REVISED_RUN) pipeline 0 $(MURPHI_BUILD) '' pipeline_revised END_OF_FLOW=1
	$(MURPHI_REVISED_RUN) pipeline 0 $(MURPHI_BUILD) '' pipeline_revised_two_sets END_OF_FLOW=1 $(PIPELINE_TWO_SETS)
