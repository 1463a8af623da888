[tasks]
prove
fault

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top secded_props secded_props.sv crd_secded_enc.sv crd_secded_dec.sv
prep -top secded_props

[files]
secded_props.sv
../rtl/crd_secded_enc.sv
prove: ../rtl/crd_secded_dec.sv
fault: ../build/formal/mutant/crd_secded_dec.sv
