# Burst engine model
#
# equalize(job, read_sample) runs one burst through the front end
# (engine_front.front) and the sequence estimator (engine_back.back).
#   job: dict with 'carrier' (local, 0 to 7), 'parity', 'mode' (0 N, 1 H),
#        'slot', 'frame' and 'context' (the 64-bit context word)
#   read_sample(antenna, symbol): the stored 20-bit word {Q[9:0], I[9:0]}
# It returns the burst's 64-bit words, header first.
#
# engine_back.back(params, z_stream) takes params with 'class', 'mode',
# 'steps', 'header' (bits 39:32 zero), 'rho_re' and 'rho_im' (four integers
# each, rho_1 to rho_4), 'cross_re' and 'cross_im' (six integers each, the
# cross tap correlations of 8PSK) and z_stream, a list of steps entries, each
# part within +-8191. A GMSK entry is one (re, im) pair with im 0, an 8PSK
# entry a list of nine pairs, w_0 to w_4 and w_1 to w_4 turned by an eighth.
# For 8PSK rho_m holds R_0m.

import engine_back
import engine_front


def back_params(front):
    return {
        'class': front['class'],
        'mode': front['mode'],
        'steps': front['steps'],
        'header': front['header'],
        'rho_re': list(front['rho_re']),
        'rho_im': list(front['rho_im']),
        'cross_re': list(front['cross_re']),
        'cross_im': list(front['cross_im']),
    }


def equalize(job, read_sample):
    front = engine_front.front(job, read_sample)
    return engine_back.back(back_params(front), front['z'])
