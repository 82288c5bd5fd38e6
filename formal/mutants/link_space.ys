# Partition survivor 6: the space flag of link 0 is never reset
# The flag's readers are the link and the dequeue, and its value matters only at the end of a
# core reset, which takes the proof back about 24 core cycles. To keep that proof small, the
# queue engine, payload store, counters and registers become ports of the harness: their
# outputs are inputs that both copies share, and their inputs are outputs that the proof compares.
chparam -set SYNC_GAP 32 egress_env
hierarchy -top egress_env
proc
setattr -mod -set keep_hierarchy 1 pdr_queue_engine* pdr_sram_256x64* pdr_egress_counters* pdr_egress_registers*
flatten
expose -evert t:pdr_queue_engine* t:pdr_sram_256x64* t:pdr_egress_counters* t:pdr_egress_registers*
opt_clean
rename egress_env gold
copy gold gate

# Take the asynchronous load off the flag's register, and leave the flag out of the comparison
cd gate
rename -wire -suffix _mutated w:u_egress.gen_link[0].u_link.space %ci1:+[Q] c:* %i
rename -hide w:u_egress.gen_link[0].u_link.space w:u_egress.link_space w:u_egress.u_dequeue.link_space
cd ..
mutate -mode const1 -module gate -cell u_egress.gen_link[0].u_link.space_mutated -port \ALOAD -portbit 0

# Prove every signal that both copies name equal, the outputs and SRAM pins among them
# The link's closing-beat write at the end of a core reset needs the whole reset in its
# history, so the signals left after eight solver steps get 48 (24 core cycles).
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 8
equiv_simple -seq 48
equiv_induct -seq 8
equiv_status -assert
