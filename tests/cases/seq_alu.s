# Every RV32I instruction kind on operands from the table RAM.
# Thread t of sequencer q uses table words 4(8q+t) to 4(8q+t)+3 and
# writes its results to data words 32t to 32t+31.

        .equ MMIO, 0x2000
        .equ TABLE, 0x1000

start:
        li      s0, MMIO
        lw      s2, 0x38(s0)            # THREAD_ID
        andi    t0, s2, 7
        slli    s1, t0, 7
        slli    t1, s2, 4
        li      t2, TABLE
        add     s3, t2, t1
        lw      a0, 0(s3)
        lw      a1, 4(s3)
        lw      a2, 8(s3)
        lw      a3, 12(s3)

# REGISTER OPERATIONS
        add     t0, a0, a1
        sw      t0, 0(s1)
        sub     t0, a0, a1
        sw      t0, 4(s1)
        sll     t0, a0, a2
        sw      t0, 8(s1)
        srl     t0, a1, a2
        sw      t0, 12(s1)
        sra     t0, a1, a3
        sw      t0, 16(s1)
        slt     t0, a0, a1
        sltu    t1, a0, a1
        slli    t1, t1, 1
        or      t0, t0, t1
        slt     t1, a1, a0
        slli    t1, t1, 2
        or      t0, t0, t1
        sltu    t1, a2, a3
        slli    t1, t1, 3
        or      t0, t0, t1
        sw      t0, 20(s1)
        xor     t0, a0, a2
        sw      t0, 24(s1)
        or      t0, a1, a3
        sw      t0, 28(s1)
        and     t0, a0, a3
        sw      t0, 32(s1)

# IMMEDIATE OPERATIONS
        addi    t0, a0, -1234
        xori    t1, a1, 0x5A5
        add     t0, t0, t1
        ori     t1, a2, -16
        xor     t0, t0, t1
        andi    t1, a3, 0x7F3
        add     t0, t0, t1
        sw      t0, 36(s1)
        slti    t0, a0, -5
        sltiu   t1, a0, -5
        slli    t1, t1, 1
        or      t0, t0, t1
        slti    t1, a2, 100
        slli    t1, t1, 2
        or      t0, t0, t1
        sltiu   t1, a2, 1
        slli    t1, t1, 3
        or      t0, t0, t1
        sw      t0, 40(s1)
        slli    t0, a1, 13
        srli    t1, a1, 7
        xor     t0, t0, t1
        srai    t1, a1, 29
        add     t0, t0, t1
        srai    t1, a3, 1
        xor     t0, t0, t1
        sw      t0, 44(s1)
        lui     t0, 0xABCDE
        addi    t0, t0, 0x123
        sw      t0, 48(s1)
        auipc   t0, 0x12345
        sw      t0, 52(s1)

# BRANCHES (bit set when not taken)
        li      t3, 0
        beq     a0, a1, br0
        ori     t3, t3, 1
br0:    beq     a2, a2, br1
        ori     t3, t3, 2
br1:    bne     a0, a1, br2
        ori     t3, t3, 4
br2:    bne     a3, a3, br3
        ori     t3, t3, 8
br3:    blt     a0, a1, br4
        ori     t3, t3, 16
br4:    blt     a1, a0, br5
        ori     t3, t3, 32
br5:    bge     a2, a3, br6
        ori     t3, t3, 64
br6:    bge     a0, a0, br7
        ori     t3, t3, 128
br7:    bltu    a0, a1, br8
        ori     t3, t3, 256
br8:    bltu    a2, a3, br9
        ori     t3, t3, 512
br9:    bgeu    a1, a0, br10
        ori     t3, t3, 1024
br10:   bgeu    a3, a3, br11
        ori     t3, t3, 2047
br11:   blt     a2, zero, br12
        xori    t3, t3, 0x700
br12:   bgeu    zero, a3, br13
        xori    t3, t3, -1
br13:   sw      t3, 56(s1)

# JUMPS AND LINKS
        jal     ra, leaf
        sw      ra, 60(s1)
        la      t0, skip
        jalr    t1, 2(t0)               # bit 1 of the target is ignored
        addi    t1, t1, 1000
skip:   sw      t1, 64(s1)
        la      t0, back
        jalr    zero, 1(t0)
        sw      zero, 64(s1)
back:   fence
        j       stores

leaf:   addi    t2, ra, 7
        sw      t2, 68(s1)
        ret

# STORES AND LOADS, INCLUDING SUB-WORD LANES
# The base t6 is 61 bytes into the region, so that every address carries out of its low bits.
stores: addi    t6, s1, 61
        sw      a3, 11(t6)
        sb      a0, 11(t6)
        sb      a1, 14(t6)
        sw      a2, 15(t6)
        sh      a0, 17(t6)
        sh      a1, 16(t6)              # bit 0 of a halfword address is ignored
        sw      a1, 21(t6)              # bits 1:0 of a word address are ignored
        lb      t0, 11(t6)
        lbu     t1, 12(t6)
        slli    t1, t1, 8
        xor     t0, t0, t1
        lh      t1, 13(t6)
        slli    t1, t1, 3
        xor     t0, t0, t1
        sw      t0, 23(t6)
        lhu     t0, 17(t6)
        lh      t1, 18(t6)
        sub     t0, t0, t1
        lb      t1, 14(t6)
        add     t0, t0, t1
        sw      t0, 27(t6)
        lw      t0, 22(t6)
        lbu     t1, 15(t6)
        add     t0, t0, t1
        sw      t0, 31(t6)

# REGISTER ZERO AND UNMAPPED ADDRESSES
        addi    zero, a0, 5
        sw      zero, 96(s1)
        lw      t0, 0x400(zero)
        li      t1, 0x1800
        lw      t2, 0(t1)
        or      t0, t0, t2
        lw      t2, 0x40(s0)
        or      t0, t0, t2
        li      t1, 0x8000
        lw      t2, 0(t1)
        or      t0, t0, t2
        sw      a0, 0x400(zero)
        sw      a0, 0(s3)               # the table RAM ignores stores
        lw      t2, 0(s3)
        xor     t2, t2, a0
        or      t0, t0, t2
        sw      t0, 100(s1)

# THREAD PORTS
        lw      t0, 0x00(s0)            # MBOX_STATUS
        lw      t1, 0x2C(s0)            # SEND_STATUS
        slli    t1, t1, 1
        or      t0, t0, t1
        slli    t1, s2, 4
        or      t0, t0, t1
        sw      t0, 104(s1)
        lw      t0, 0x30(s0)            # TIME_NOW in consecutive slots
        lw      t1, 0x30(s0)
        sub     t0, t1, t0
        sw      t0, 108(s1)
        li      t1, 0

# CHECKSUM LOOP
        li      t4, 40
        li      t5, 0
        li      t6, 0
sum:    lw      t0, 0(s3)
        add     t5, t5, t0
        slli    t2, t5, 3
        xor     t5, t5, t2
        srli    t2, t5, 7
        add     t5, t5, t2
        sw      t5, 112(s1)
        addi    t6, t6, 1
        sw      t6, 116(s1)
        addi    t4, t4, -1
        bnez    t4, sum

done:   j       done
