# Partition survivor 6: the space flag of link 0 is never reset
script formal/prepare.ys

# Take the asynchronous load off the flag's register, and leave the flag out of the comparison
cd gate
rename -wire -suffix _mutated w:u_egress.gen_link[0].u_link.space %ci1:+[Q] c:* %i
rename -hide w:u_egress.gen_link[0].u_link.space w:u_egress.link_space w:u_egress.u_dequeue.link_space
cd ..
mutate -mode const1 -module gate -cell u_egress.gen_link[0].u_link.space_mutated -port \ALOAD -portbit 0

script formal/check.ys
