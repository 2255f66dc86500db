# run from the top of the tree with make -f model/murphi/Makefile, or include it
MODELS := residency_messages residency_pipeline

.PHONY: model
model: $(MODELS:%=build/model/%.log)

build/model/%.log: model/murphi/%.m
	mkdir -p build/model
	rumur --threads 2 --pack-state off --deadlock-detection stuck --output build/model/$*.c $<
	cc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	build/model/$* > $@.part || (tail -40 $@.part; exit 1)
	mv $@.part $@
	tail -5 $@
