# enable: ff
# pcs: 0x000 0x010 0x020 0x030 0x040 0x050 0x060 0x070
.org 0x000
        fence
        .word 0x0000100f        # fence.i
.org 0x010
        addi  a0, zero, 2
        .word 0x02051513        # slli with imm[11:5] = 1
.org 0x020
        addi  a0, zero, 3
        .word 0x42055513        # srai with imm[11:5] = 0x21
.org 0x030
        addi  a0, zero, 4
        .word 0x40b51533        # sll with funct7 0x20
.org 0x040
        addi  a0, zero, 5
        .word 0x00a5b023        # sd a0, 0(a1)
.org 0x050
        addi  a0, zero, 6
        .word 0x0005e503        # lwu a0, 0(a1)
.org 0x060
        addi  a0, zero, 7
        .word 0x00000001        # compressed encoding
.org 0x070
        addi  a0, zero, 8
        .word 0x0000007f        # reserved opcode
