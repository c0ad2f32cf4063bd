# enable: ff
# Every thread runs the same checks and stores the results in its own 128 bytes.
        li    s0, IO
        lw    s1, THREAD_ID(s0)
        andi  t0, s1, 7
        slli  s2, t0, 7

# upper immediates and links
        lui   a0, 0xfffff
        sw    a0, 0(s2)
        auipc a1, 0x1
        sw    a1, 4(s2)
        jal   a2, link
link:   sw    a2, 8(s2)

# arithmetic edges
        li    t1, 0x7fffffff
        addi  t2, t1, 1
        sw    t2, 12(s2)
        sub   t3, zero, t1
        sw    t3, 16(s2)
        li    t4, -1
        sltu  t5, zero, t4
        slt   t6, t4, zero
        slli  t5, t5, 1
        or    t5, t5, t6
        sw    t5, 20(s2)
        slti  a3, t4, -2
        sltiu a4, t4, -1
        sltiu a5, zero, -1
        slli  a4, a4, 1
        slli  a5, a5, 2
        or    a3, a3, a4
        or    a3, a3, a5
        sw    a3, 24(s2)

# shifts, amounts from the low five bits
        li    a0, 0x80000001
        srai  a1, a0, 31
        srli  a2, a0, 31
        slli  a3, a0, 31
        sw    a1, 28(s2)
        sw    a2, 32(s2)
        sw    a3, 36(s2)
        li    a4, 33
        sra   a5, a0, a4
        sw    a5, 40(s2)
        sll   a5, a0, a4
        sw    a5, 44(s2)
        srl   a5, a0, a4
        sw    a5, 48(s2)

# logic
        li    a0, 0x0ff0f00f
        xori  a1, a0, -1
        andi  a2, a0, 0x7f0
        ori   a3, a0, -2048
        sw    a1, 52(s2)
        sw    a2, 56(s2)
        sw    a3, 60(s2)

# byte and half lanes, low address bits below the size ignored
        li    a0, 0x8899aabb
        sw    a0, 64(s2)
        lb    a1, 64(s2)
        lbu   a2, 65(s2)
        lb    a3, 66(s2)
        lbu   a4, 67(s2)
        lh    a5, 64(s2)
        lhu   a6, 66(s2)
        lh    a7, 67(s2)
        lw    t0, 66(s2)
        add   a1, a1, a2
        add   a1, a1, a3
        add   a1, a1, a4
        sw    a1, 68(s2)
        sw    a5, 72(s2)
        sw    a6, 76(s2)
        sw    a7, 80(s2)
        sw    t0, 84(s2)
        sb    a0, 89(s2)
        sh    a0, 94(s2)
        sw    a0, 99(s2)
        sb    s1, 88(s2)

# register 0
        addi  zero, zero, 5
        sw    zero, 100(s2)
        lw    zero, 64(s2)
        add   t1, zero, zero
        sw    t1, 104(s2)

# table RAM, unused addresses
        li    t2, 0x1000
        lw    t3, 4(t2)
        sw    t3, 108(s2)
        sw    t3, 8(t2)
        lw    t4, 8(t2)
        sw    t4, 112(s2)
        li    t5, 0x3000
        sw    t4, 0(t5)
        lw    t6, 0(t5)
        sw    t6, 116(s2)
        li    t5, 0x10002038
        lw    t6, 0(t5)
        sw    s1, 4(t5)
        li    t5, 0x10000000
        add   t5, t5, s2
        sw    t5, 64(t5)
        lw    t4, 64(t5)
        add   t6, t6, t4
        add   t6, t6, t3
        sw    t6, 96(s2)
        fence

# branches, taken ones add their bit to a0
        li    a0, 0
        li    a1, -1
        li    a2, 1
        blt   a1, a2, b1
        addi  a0, a0, 1
b1:     bltu  a1, a2, b2
        addi  a0, a0, 2
b2:     bge   a2, a1, b3
        addi  a0, a0, 4
b3:     bgeu  a2, a1, b4
        addi  a0, a0, 8
b4:     beq   a1, a1, b5
        addi  a0, a0, 16
b5:     bne   a1, a1, b6
        addi  a0, a0, 32
b6:     sw    a0, 120(s2)

# jump through a register with the low target bits set
        la    t0, b7
        addi  t0, t0, 3
        jalr  t1, t0, 0
        addi  a0, a0, 100
b7:     sw    t1, 124(s2)
        ebreak
