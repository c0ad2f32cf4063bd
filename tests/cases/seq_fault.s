# One undefined or trapping instruction for each of the sixteen threads.
# Data word 32t+30 is written before it and word 32t+31 after it, which a
# stopped thread never reaches.

        .equ MMIO, 0x2000

start:
        li      s0, MMIO
        lw      s2, 0x38(s0)            # THREAD_ID
        andi    t0, s2, 7
        slli    s1, t0, 7
        li      t0, 0x600D
        sw      t0, 120(s1)
        slli    t1, s2, 3
        la      t2, cases
        add     t2, t2, t1
        jalr    zero, 0(t2)

cases:  ecall
        j       after
        ebreak
        j       after
        csrrw   ra, 0x300, sp
        j       after
        csrrsi  ra, 0x340, 5
        j       after
        .word   0x00000000
        j       after
        .word   0xFFFFFFFF
        j       after
        .word   0x023100B3              # MUL
        j       after
        .word   0x00003083              # LD
        j       after
        .word   0x00003023              # SD
        j       after
        .word   0x00002063              # branch with funct3 2
        j       after
        .word   0x40001013              # SLLI with funct7 0x20
        j       after
        .word   0x40001033              # SLL with funct7 0x20
        j       after
        .word   0x00001067              # JALR with funct3 1
        j       after
        .word   0x0000000B              # custom-0
        j       after
        .word   0x10200073              # SRET
        j       after
        .word   0x00006083              # LWU
        j       after

after:  li      t0, 0xBAD
        sw      t0, 124(s1)
park:   j       park
