# enable: 01
# pcs: 0x7f8 0 0 0 0 0 0 0
# The program counter runs off the end of the program RAM to word 0.
.org 0x000
        addi  a3, zero, 1
        sw    a0, 0(zero)
        sw    a2, 4(zero)
        sw    a3, 8(zero)
        ebreak
.org 0x7f8
        auipc a0, 0
        addi  a2, zero, 5
