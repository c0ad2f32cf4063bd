# Injection program for injector k = THREAD_ID (thread 8q+t drives compare
# channel k). Table words 64+k, 80+k, 96+k and 112+k hold the first start
# angle, the width and spacing in angle ticks, and the number of injections.
# Each injection is an on word and an off word on the angle, then a word to
# thread k+1's mailbox. Every wait is a poll, so every slot retires, and the
# width is read from the table in every loop.
# Data words 32t+1 injections done, +2 words from thread k-1, +3 crank
# events (source 0), +4 last info from thread k-1.

        .equ MMIO, 0x2000
        .equ TABLE, 0x1000
        .equ ON, 0x05                   # angle match, drive high
        .equ OFF, 0x01                  # angle match, drive low

start:
        li      s0, MMIO
        lw      s2, 0x38(s0)            # THREAD_ID
        andi    t0, s2, 7
        slli    s1, t0, 7
        andi    s2, s2, 15
        slli    t0, s2, 2
        li      s6, TABLE + 320
        add     s6, s6, t0              # width of this injector
        lw      s5, -64(s6)             # first start angle
        lw      a2, 64(s6)              # spacing
        lw      s8, 128(s6)             # injections
        slli    s4, s2, 8               # own compare channel as destination
        addi    t0, s2, 1
        andi    t0, t0, 15
        addi    t0, t0, 16
        slli    s3, t0, 8               # mailbox of thread k+1
        li      s7, 0
        li      s9, 0
        li      s10, 0
        li      s11, 0
        sw      zero, 4(s1)
        sw      zero, 8(s1)
        sw      zero, 12(s1)
        sw      zero, 16(s1)

loop:   lw      a1, 0(s6)               # width
        lw      t1, 0x34(s0)            # ANGLE_NOW
        lw      t2, 0x00(s0)            # MBOX_STATUS
        beqz    t2, sending
        lw      t3, 0x0C(s0)            # MBOX_INFO
        lw      t4, 0x10(s0)            # MBOX_POP, full so it does not wait
        srli    t5, t3, 8
        beqz    t5, crank
        addi    s9, s9, 1
        sw      s9, 8(s1)
        sw      t3, 16(s1)
        j       sending
crank:  addi    s10, s10, 1
        sw      s10, 12(s1)

sending:
        lw      t2, 0x2C(s0)            # SEND_STATUS
        bnez    t2, loop
        beq     s7, s8, loop
        li      t0, 1
        beqz    s11, send_on
        beq     s11, t0, send_off

# the injection has ended once the angle passes its end
        add     t0, s5, a1
        sub     t2, t1, t0
        slli    t2, t2, 8
        blt     t2, zero, loop
        sw      t0, 0x24(s0)            # SEND_ANGLE
        lw      t2, 0x30(s0)            # TIME_NOW
        sw      t2, 0x20(s0)            # SEND_TIME
        or      t2, s3, s7
        sw      t2, 0x28(s0)            # SEND to thread k+1
        addi    s7, s7, 1
        sw      s7, 4(s1)
        add     s5, s5, a2
        li      s11, 0
        j       loop

send_on:
        sw      s5, 0x24(s0)
        ori     t2, s4, ON
        sw      t2, 0x28(s0)
        li      s11, 1
        j       loop

send_off:
        add     t0, s5, a1
        sw      t0, 0x24(s0)
        ori     t2, s4, OFF
        sw      t2, 0x28(s0)
        li      s11, 2
        j       loop
