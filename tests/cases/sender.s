# Sends a list of words that the host left in the thread's data words.
# Words 32t+0 count, +1 progress (sent | SEND_STATUS << 16), +2 start time T0,
# +3 start angle A0, then entries of {time, angle, info} from word 32t+4.
# info: [12:8] destination, [4:0] control, [31] time is relative to T0,
# [30] angle is relative to A0, [29] wait until time T0 + info[27:16] first.
# The absolute time and angle are written back into the entry.

        .equ MMIO, 0x2000

start:
        li      s0, MMIO
        lw      t0, 0x38(s0)            # THREAD_ID
        andi    t0, t0, 7
        slli    s1, t0, 7
        lw      s2, 0x30(s0)            # T0
        lw      s3, 0x34(s0)            # A0
        sw      s2, 8(s1)
        sw      s3, 12(s1)
        lw      s4, 0(s1)
        addi    s5, s1, 16
        li      s6, 0
        li      s7, 0xFFFFFF
        li      s8, 0x1F1F

next:   beq     s6, s4, finish
        lw      t0, 0(s5)
        lw      t1, 4(s5)
        lw      t2, 8(s5)
        bge     t2, zero, fixed_time
        add     t0, t0, s2
fixed_time:
        slli    t3, t2, 1
        bge     t3, zero, fixed_angle
        add     t1, t1, s3
fixed_angle:
        and     t0, t0, s7
        and     t1, t1, s7
        sw      t0, 0(s5)
        sw      t1, 4(s5)
        slli    t3, t2, 2
        bge     t3, zero, send
        slli    t4, t2, 4
        srli    t4, t4, 20
        add     t4, t4, s2
        and     t4, t4, s7
wait:   lw      t5, 0x30(s0)            # TIME_NOW
        sub     t5, t5, t4
        slli    t5, t5, 8
        blt     t5, zero, wait

send:   sw      t0, 0x20(s0)            # SEND_TIME
        sw      t1, 0x24(s0)            # SEND_ANGLE
        and     t3, t2, s8
        sw      t3, 0x28(s0)            # SEND
        lw      t3, 0x2C(s0)            # SEND_STATUS
        addi    s6, s6, 1
        slli    t3, t3, 16
        or      t3, t3, s6
        sw      t3, 4(s1)
        addi    s5, s5, 12
        j       next

finish: j       finish
