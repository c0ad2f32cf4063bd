# Mailboxes, send slots and the interrupt store. Thread t of sequencer q
# writes its results to data words 32t onward and word 32t+31 last.

        .equ MMIO, 0x2000

start:
        li      s0, MMIO
        lw      s2, 0x38(s0)            # THREAD_ID
        andi    t0, s2, 7
        slli    s1, t0, 7
        andi    s3, s2, 8               # 8q
        addi    s4, s3, 16              # mailbox of thread 0 of this sequencer
        slli    t1, t0, 2
        la      t2, roles
        add     t2, t2, t1
        jalr    zero, 0(t2)

roles:  j       pop_first
        j       send_pair
        j       raise_irq
        j       send_three
        j       take_three
        j       send_across
        j       take_across
        j       send_self

# THREAD 0: BLOCKING POP, THEN A POLLED WORD
pop_first:
        lw      t0, 0x10(s0)            # blocks until thread 1 sends
        sw      t0, 0(s1)
wait0:  lw      t0, 0x00(s0)
        beqz    t0, wait0
        lw      t0, 0x04(s0)
        sw      t0, 4(s1)
        lw      t0, 0x08(s0)
        sw      t0, 8(s1)
        lw      t0, 0x0C(s0)
        sw      t0, 12(s1)
        lw      t0, 0x10(s0)
        sw      t0, 16(s1)
        lw      t0, 0x00(s0)
        sw      t0, 20(s1)
        li      t0, 1
        sw      t0, 124(s1)
        lw      t0, 0x10(s0)            # nobody sends again: blocked for good
        sw      t0, 24(s1)
        j       park

# THREAD 1: TWO WORDS TO THREAD 0 AFTER A DELAY
send_pair:
        li      t0, 60
delay1: addi    t0, t0, -1
        bnez    t0, delay1
        li      t0, 0x123456
        add     t0, t0, s3
        sw      t0, 0x20(s0)
        li      t0, 0xABCDE0
        sw      t0, 0x24(s0)
        addi    t0, s4, 0
        slli    t0, t0, 8
        ori     t0, t0, 0x05
        sw      t0, 0x28(s0)
        li      t0, 0x654321
        sw      t0, 0x20(s0)
        li      t0, 0x0EDCBA
        add     t0, t0, s3
        sw      t0, 0x24(s0)
        addi    t0, s4, 0
        slli    t0, t0, 8
        ori     t0, t0, 0x1A
        sw      t0, 0x28(s0)
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 2: INTERRUPT FLAG
raise_irq:
        sw      zero, 0x3C(s0)
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 3: THREE WORDS TO A MAILBOX THAT IS NOT READ YET
send_three:
        addi    t3, s4, 4
        slli    t3, t3, 8
        li      t4, 1
three:  sw      t4, 0x20(s0)
        slli    t0, t4, 4
        sw      t0, 0x24(s0)
        or      t0, t3, t4
        sw      t0, 0x28(s0)            # the third send blocks until thread 4 pops
        lw      t0, 0x2C(s0)
        slli    t1, t4, 2
        add     t1, t1, s1
        sw      t0, 0(t1)
        addi    t4, t4, 1
        li      t0, 4
        bne     t4, t0, three
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 4: POPS THREE WORDS LATE
take_three:
        li      t0, 200
delay4: addi    t0, t0, -1
        bnez    t0, delay4
        mv      t3, s1
        li      t4, 3
take:   lw      t0, 0x00(s0)
        beqz    t0, take
        lw      t0, 0x04(s0)
        sw      t0, 0(t3)
        lw      t0, 0x08(s0)
        sw      t0, 4(t3)
        lw      t0, 0x10(s0)
        sw      t0, 8(t3)
        addi    t3, t3, 12
        addi    t4, t4, -1
        bnez    t4, take
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 5: ONE WORD TO THREAD 6 OF THE OTHER SEQUENCER
send_across:
        li      t0, 0x55AA00
        add     t0, t0, s3
        sw      t0, 0x20(s0)
        li      t0, 0x0F0F0F
        xor     t0, t0, s3
        sw      t0, 0x24(s0)
        li      t0, 8
        sub     t0, t0, s3
        addi    t0, t0, 22
        slli    t0, t0, 8
        addi    t1, s3, 0x11
        or      t0, t0, t1
        sw      t0, 0x28(s0)
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 6: BLOCKING POP OF THE OTHER SEQUENCER'S WORD
take_across:
        lw      t0, 0x10(s0)
        sw      t0, 0(s1)
        li      t0, 1
        sw      t0, 124(s1)
        j       park

# THREAD 7: WORDS TO ITS OWN MAILBOX
send_self:
        addi    t3, s4, 7
        slli    t3, t3, 8
        li      t4, 0
        li      t5, 0
self:   sw      t4, 0x20(s0)
        not     t0, t4
        sw      t0, 0x24(s0)
        or      t0, t3, t4
        sw      t0, 0x28(s0)
wait7:  lw      t0, 0x00(s0)
        beqz    t0, wait7
        lw      t0, 0x04(s0)
        add     t5, t5, t0
        lw      t0, 0x08(s0)
        xor     t5, t5, t0
        lw      t0, 0x0C(s0)
        slli    t5, t5, 1
        add     t5, t5, t0
        lw      t0, 0x00(s0)
        add     t5, t5, t0
        lw      t0, 0x10(s0)
        lw      t0, 0x00(s0)
        add     t5, t5, t0
        addi    t4, t4, 1
        li      t0, 4
        bne     t4, t0, self
        sw      t5, 0(s1)
        lw      t0, 0x2C(s0)
        sw      t0, 4(s1)
        li      t0, 1
        sw      t0, 124(s1)

park:   j       park
