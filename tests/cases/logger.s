# Logs the words that arrive in the thread's mailbox.
# full: word 32t counts the words, and word 32t+1+3(n mod 10) onward holds
# {time, angle, info} of word n, polled without blocking.
# compact: word 32t counts the words, and word 32t+1+(n mod 31) holds the
# info of word n, taken with blocking pops.

        .equ MMIO, 0x2000

full:   li      s0, MMIO
        lw      t0, 0x38(s0)            # THREAD_ID
        andi    t0, t0, 7
        slli    s1, t0, 7
        li      s4, 0
        li      s5, 0
        li      s6, 10
        sw      zero, 0(s1)
full_loop:
        lw      t0, 0x00(s0)            # MBOX_STATUS
        beqz    t0, full_loop
        lw      t1, 0x04(s0)
        lw      t2, 0x08(s0)
        lw      t3, 0x10(s0)            # MBOX_POP
        slli    t4, s5, 1
        add     t4, t4, s5
        slli    t4, t4, 2
        add     t4, t4, s1
        sw      t1, 4(t4)
        sw      t2, 8(t4)
        sw      t3, 12(t4)
        addi    s4, s4, 1
        sw      s4, 0(s1)
        addi    s5, s5, 1
        bne     s5, s6, full_loop
        li      s5, 0
        j       full_loop

compact:
        li      s0, MMIO
        lw      t0, 0x38(s0)
        andi    t0, t0, 7
        slli    s1, t0, 7
        li      s4, 0
        addi    s5, s1, 4
        addi    s6, s1, 128
        sw      zero, 0(s1)
compact_loop:
        lw      t3, 0x10(s0)
        sw      t3, 0(s5)
        addi    s4, s4, 1
        sw      s4, 0(s1)
        addi    s5, s5, 4
        bne     s5, s6, compact_loop
        addi    s5, s1, 4
        j       compact_loop
