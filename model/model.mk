# Protocol models

MODEL_RUN := model/murphi/run_model.sh

.PHONY: model model-design model-wide model-variants

model: model-design model-wide model-variants

# Run the design models, which must find no error
model-design:
	$(MODEL_RUN) ddp_messages 0 pass
	$(MODEL_RUN) ddp_pipeline 0 pass

# Run the pipeline with three slots, safety properties only
model-wide:
	MODEL_SET="SLOTS=3 CHECK_LIVENESS=false" $(MODEL_RUN) ddp_pipeline 0 pass

# Run each broken variant, which must give its counterexample
model-variants:
	$(MODEL_RUN) ddp_messages 1 "completion before every placement write"
	$(MODEL_RUN) ddp_messages 2 "placement write past rx_length"
	$(MODEL_RUN) ddp_messages 3 "staging entry of a segment that placement does not expect"
	$(MODEL_RUN) ddp_messages 4 "segment read a torn region entry"
	$(MODEL_RUN) ddp_messages 5 "completion queue full when a completion arrives"
	$(MODEL_RUN) ddp_messages 6 "placement write to a page reused after its fence cleared"
	$(MODEL_RUN) ddp_messages 7 "segment missed a descriptor posted before its first beat"
	$(MODEL_RUN) ddp_messages 8 "liveness property"
	$(MODEL_RUN) ddp_pipeline 1 "descriptor taken out of turn"
	$(MODEL_RUN) ddp_pipeline 2 "liveness property"
	$(MODEL_RUN) ddp_pipeline 3 "table state matches arrival order when idle"
	$(MODEL_RUN) ddp_pipeline 4 "placement write after its region invalidation was fenced"
	$(MODEL_RUN) ddp_pipeline 5 "slot context differs from arrival order"
	$(MODEL_RUN) ddp_pipeline 6 "untagged decision differs from arrival order" 2000
	$(MODEL_RUN) ddp_pipeline 7 "context read returned a stale value"
	$(MODEL_RUN) ddp_pipeline 8 "completion before every earlier placement was accepted"
	$(MODEL_RUN) ddp_pipeline 9 "untagged decision differs from arrival order" 2000
	$(MODEL_RUN) ddp_pipeline 10 "placement out of order" 2000
	$(MODEL_RUN) ddp_pipeline 11 "slot context differs from arrival order"
	$(MODEL_RUN) ddp_pipeline 12 "lane hint differs from the descriptor read"
	$(MODEL_RUN) ddp_pipeline 13 "lane hint differs from the descriptor read"
	$(MODEL_RUN) ddp_pipeline 14 "lane hint differs from the descriptor read"
