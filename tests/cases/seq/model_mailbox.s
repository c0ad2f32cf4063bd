# enable: ff
# Each thread sends one word to the next thread's mailbox and one to compare channel
# THREAD_ID, pops its own mailbox and stores what it received.
        li    s0, IO
        lw    s1, THREAD_ID(s0)
        andi  s2, s1, 7
        andi  s3, s1, 8
        addi  s3, s3, 16
        addi  t0, s2, 1
        andi  t0, t0, 7
        add   t0, t0, s3
        slli  t0, t0, 8
        addi  t1, s2, 1
        or    t0, t0, t1
        slli  t3, s2, 4
        add   t3, t3, s2
        sw    t3, SEND_TIME(s0)
        slli  t4, s2, 12
        sw    t4, SEND_ANGLE(s0)
        sw    t0, SEND(s0)
        slli  t5, s2, 8
        ori   t5, t5, 0x1f
        sw    t5, SEND(s0)
        lw    a0, MBOX_POP(s0)
        lw    a1, MBOX_TIME(s0)
        lw    a2, MBOX_ANGLE(s0)
        lw    a3, MBOX_STATUS(s0)
        lw    a4, MBOX_INFO(s0)
        slli  s4, s2, 5
        sw    a0, 0(s4)
        sw    a1, 4(s4)
        sw    a2, 8(s4)
        sw    a3, 12(s4)
        sw    a4, 16(s4)
        andi  t6, s2, 1
        beqz  t6, done
        sw    zero, IRQ(s0)
done:   ebreak
