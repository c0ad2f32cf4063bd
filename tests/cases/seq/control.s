# test: control
# enable: ff
# pcs: 0 0 0 0x100 0 0 0 0
loop:   addi a0, a0, 1
        j    loop
.org 0x100
        li   s0, IO
        sw   zero, IRQ(s0)
        ebreak
