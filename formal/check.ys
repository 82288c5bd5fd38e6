# Prove every signal that both copies name equal, the outputs and SRAM pins among them
# Each clock edge becomes explicit, and each signal is proved from its cone over eight solver
# steps (four core cycles), assuming every other named signal equal in the steps before.
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 8
equiv_induct -seq 8
equiv_status -assert
