# test: host_busy
# enable: ff
# Data word THREAD_ID counts like register a1; x5 holds 0x5a5a0000 + THREAD_ID.
        li    s0, IO
        lw    s1, THREAD_ID(s0)
        andi  s1, s1, 7
        li    t0, 0x5a5a0000
        add   t0, t0, s1
        slli  s1, s1, 2
loop:   lw    a0, 0(s1)
        addi  a0, a0, 1
        addi  a1, a1, 1
        sw    a0, 0(s1)
        j     loop
