# enable: ff
# pcs: 0x000 0x010 0x020 0x030 0x040 0x050 0x060 0x070
# Each thread retires one instruction and stops at an instruction it may not run.
.org 0x000
        addi  a0, zero, 1
        ecall
.org 0x010
        addi  a0, zero, 2
        ebreak
.org 0x020
        addi  a0, zero, 3
        csrrs a1, 0xc00, zero
.org 0x030
        addi  a0, zero, 4
        .word 0x00000000
.org 0x040
        addi  a0, zero, 5
        .word 0x02b50533        # mul a0, a0, a1
.org 0x050
        addi  a0, zero, 6
        .word 0x00059567        # jalr with funct3 1
.org 0x060
        addi  a0, zero, 7
        .word 0x0005b503        # ld a0, 0(a1)
.org 0x070
        addi  a0, zero, 8
        .word 0x00b52463        # branch with funct3 2
