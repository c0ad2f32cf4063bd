# test: time
# enable: 01
        li    s0, IO
        lw    a0, TIME_NOW(s0)
        lw    a1, ANGLE_NOW(s0)
        sw    a0, 0(zero)
        sw    a1, 4(zero)
        ebreak
