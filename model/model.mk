# MURPHI MODELS OF THE RECEIVE ORDERING

MODEL_OUT     := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16

# RUNS
# A run copies a model, sets some of its constants and expects a pass or the
# deadlock that the run must show.
MODEL_RUNS := ordering_a0 ordering_b0 ordering_a0_hold ordering_b0_hold \
              select_pipeline_a0 select_pipeline_b0 \
              flow_a0 flow_b0 flow_a0_device_holds flow_b0_device_holds flow_b0_mesh_holds \
              flow_a0_mesh_holds flow_b0_posted_ahead \
              flow_old flow_old_rx flow_old_tx_order flow_old_tx_credits

ordering_a0.model      := ordering
ordering_a0.set        := RESERVE=0 MESH_HOLDS=false
ordering_a0.expect     := pass
ordering_b0.model      := ordering
ordering_b0.set        := RESERVE=2 MESH_HOLDS=false
ordering_b0.expect     := pass
ordering_a0_hold.model  := ordering
ordering_a0_hold.set    := RESERVE=0 MESH_HOLDS=true
ordering_a0_hold.expect := deadlock
ordering_b0_hold.model  := ordering
ordering_b0_hold.set    := RESERVE=2 MESH_HOLDS=true
ordering_b0_hold.expect := deadlock
select_pipeline_a0.model  := select_pipeline
select_pipeline_a0.set    := RESERVE=0
select_pipeline_a0.expect := pass
select_pipeline_b0.model  := select_pipeline
select_pipeline_b0.set    := RESERVE=2
select_pipeline_b0.expect := pass

# The flow control model runs revision 2 with each peer holding its non-posted
# credits in turn, then the earlier scheme and each of its parts alone.
flow_a0.model  := flow_control
flow_a0.set    := RESERVE=0
flow_a0.expect := pass
flow_b0.model  := flow_control
flow_b0.set    := RESERVE=2
flow_b0.expect := pass
flow_a0_device_holds.model  := flow_control
flow_a0_device_holds.set    := RESERVE=0 DEVICE_HOLDS=true
flow_a0_device_holds.expect := pass
flow_b0_device_holds.model  := flow_control
flow_b0_device_holds.set    := RESERVE=2 DEVICE_HOLDS=true
flow_b0_device_holds.expect := pass
flow_b0_mesh_holds.model  := flow_control
flow_b0_mesh_holds.set    := RESERVE=2 MESH_HOLDS=true COMPLETION_RO=true
flow_b0_mesh_holds.expect := pass
flow_a0_mesh_holds.model  := flow_control
flow_a0_mesh_holds.set    := RESERVE=0 MESH_HOLDS=true COMPLETION_RO=true
flow_a0_mesh_holds.expect := deadlock
flow_b0_posted_ahead.model  := flow_control
flow_b0_posted_ahead.set    := RESERVE=2 MESH_HOLDS=true COMPLETION_RO=false
flow_b0_posted_ahead.expect := deadlock
flow_old.model  := flow_control
flow_old.set    := RESERVE=2 MESH_HOLDS=true COMPLETION_RO=true RX_CLASSES=false \
                   TX_CLASSES=false TX_PASSING=false
flow_old.expect := deadlock
flow_old_rx.model  := flow_control
flow_old_rx.set    := RESERVE=2 MESH_HOLDS=true COMPLETION_RO=true RX_CLASSES=false
flow_old_rx.expect := deadlock
flow_old_tx_order.model  := flow_control
flow_old_tx_order.set    := RESERVE=2 DEVICE_HOLDS=true TX_PASSING=false
flow_old_tx_order.expect := deadlock
flow_old_tx_credits.model  := flow_control
flow_old_tx_credits.set    := RESERVE=2 DEVICE_HOLDS=true TX_CLASSES=false
flow_old_tx_credits.expect := deadlock

# The message model ends every path, so a state with no rule left is a
# deadlock. The pipeline always has a next cycle and checks its drain itself.
ordering.deadlock        := stuck
select_pipeline.deadlock := stuttering
flow_control.deadlock    := stuck

.PHONY: model model-tools
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.result)
	@printf '%-22s %-9s %-9s %12s %8s\n' run expected result states seconds
	@cat $^

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc)"; exit 1; }

$(MODEL_OUT)/%.result: model/ordering.m model/select_pipeline.m model/flow_control.m model/model.mk | model-tools
	@mkdir -p $(MODEL_OUT)
	cp model/$($*.model).m $(MODEL_OUT)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[a-z0-9]*;/\1$$value;/" $(MODEL_OUT)/$*.m; \
	  grep -Eq "^  $$name +: +$$value;" $(MODEL_OUT)/$*.m \
	    || { echo "model $*: cannot set $$name in model/$($*.model).m"; exit 1; }; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($($*.model).deadlock) \
	  --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout -k 10 $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "model $*: stopped after $(MODEL_LIMIT) s, cut the model down"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  result=pass; \
	elif grep -Eq 'invariant "no deadlock" failed|^[[:space:]]*deadlock$$' $(MODEL_OUT)/$*.log; then \
	  result=deadlock; \
	else \
	  result=error; \
	fi; \
	printf '%-22s %-9s %-9s %12s %8s\n' $* $($*.expect) $$result "$$states" $$seconds > $@.new; \
	if [ $$result != $($*.expect) ]; then \
	  cat $@.new; echo "model $*: expected $($*.expect), see $(MODEL_OUT)/$*.log"; rm -f $@.new; exit 1; \
	fi; \
	mv $@.new $@
