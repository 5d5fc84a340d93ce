"""Start nets of the background-skip patch (patch.v), found by their function
in the synthesized ECO RTL, and the biased register values of its check."""

CONTEXT_BITS = 58
DECISION_BITS = 108
BESTS_BITS = 103
REFRESH = 27
FRAME_START = 28
INTRA_COST = 8
MODE = 106
SAD = 78
COST = 27
# Hold repair keeps off the D nets of the frame's threshold copy. In run
# c2-eco-2 it put a buffer there, on the context write's path into the copy's
# load as well, which then missed setup at SS by 97 ps; on the staged copy's
# side a buffer delays only the path that needs it.
HOLD_KEEP_OFF = ["u_mode.frame_bg_skip_threshold"]
# the result's cost field, bits 27 to 44 of the beat register
COST_REGISTERS = r"u_mode\.res_data\[(2[7-9]|3[0-9]|4[0-4])\]\$.*"


# Synthesis flattens an array of two entries with entry 1 in the low bits.
def field(ctx, entry_select, base, width, stride, offset):
    """A field of the entry that entry_select picks."""
    values = []
    for bit in range(width):
        first = ctx.net(f"{base}[{stride + offset + bit}]")
        second = ctx.net(f"{base}[{offset + bit}]")
        values.append((entry_select & second) | (~entry_select & first))
    return values


def not_greater(ctx, left, right):
    return ~ctx.borrow(right, left)


def decision_terms(ctx):
    entry = ctx.net("u_mode.decide_entry")
    refresh = field(ctx, entry, "u_mode.entry_context", 1, CONTEXT_BITS, REFRESH)[0]
    intra = field(ctx, entry, "u_mode.entry_context", 18, CONTEXT_BITS, INTRA_COST)
    zero = ctx.zero()
    previous = ctx.bits("u_mode.ref_cost[1]", 17) + [zero]
    background = ctx.bits("u_mode.ref_cost[0]", 17) + [zero]
    threshold = ctx.bits("u_mode.skip_threshold", 15) + [zero]
    skip = ctx.borrow(ctx.bits("u_mode.skip_value", 16), threshold)
    previous_wins = not_greater(ctx, previous[:17], background[:17]) & not_greater(ctx, previous, intra)
    background_wins = not_greater(ctx, background, intra)
    select_previous = ~refresh & ~skip & previous_wins
    select_background = ~refresh & ~skip & ~previous_wins & background_wins
    return refresh, skip, select_previous, select_background


def ports(ctx):
    registers = lambda prefix, count: [("register", ctx.register(f"{prefix}[{bit}]")) for bit in range(count)]
    qn = lambda prefix, count: [("register_qn", ctx.register(f"{prefix}[{bit}]")) for bit in range(count)]
    refresh, skip, select_previous, select_background = decision_terms(ctx)
    send_mode = field(ctx, ctx.net("u_mode.send_entry"), "u_mode.entry_decision", 2, DECISION_BITS, MODE)
    inputs = {
        "cfg_rst": [("value", "u_cfg.cfg_rst")],
        "write_data_n": [("complement", f"u_cfg.cfg_wdata_q[{16 + bit}]") for bit in range(16)],
        "threshold_n": qn("u_cfg.bg_skip_threshold", 16),
        "snapshot_n": qn("u_cfg.snapshot_bg_skip_threshold", 16),
        "settings_req": [("value", "u_cfg.settings_req")],
        "settings_release": [("value", "u_cfg.settings_release")],
        "settings_ack_sync": [("value", "u_cfg.u_sync_settings_ack.q")],
        "settings_refuse_sync": [("value", "u_cfg.u_sync_settings_refuse.q")],
        "commit_wait": [("value", "u_cfg.commit_wait")],
        "commit_sent": [("value", "u_cfg.commit_sent")],
        "request": [("value", "u_cfg.cfg_req_q")],
        "acknowledge": [("value", "u_cfg.cfg_ack")],
        "address": [("value", f"u_cfg.cfg_addr_q[{bit}]") for bit in range(8)],
        "read_data": [("d_of", f"u_cfg.cfg_rdata[{16 + bit}]") for bit in range(16)],
        "staged_n": qn("u_cfg.set_bg_skip_threshold", 16),
        "frame_n": qn("u_mode.frame_bg_skip_threshold", 16),
        "context_write": [("pin", f"u_mode.g_entry[{entry}].u_context_gate._0_/A") for entry in range(2)],
        "context_frame_start": [("d_net", f"u_mode.entry_context[{CONTEXT_BITS + FRAME_START}]")],
        "zero_sad": [("value", f"u_tracker.zero_sad[{bit}]") for bit in range(16)],
        "zero_below_n": [("register_qn", ctx.register("u_mode.zero_below_threshold"))],
        "refresh": [("value", refresh)],
        "skip": [("value", skip)],
        "search_decides": [("value", ~refresh & ~skip)],
        # the term may have roots in both polarities (run rel12: one NOR2 and
        # its buffer for 22 loads, one OR2 and two buffers for 145), each replaced
        "search_decides_n": [("complement", ~refresh & ~skip)],
        "mode": [("d_of", f"u_mode.entry_decision[{MODE + bit}]") for bit in range(2)],
        "sad": [("d_of", f"u_mode.entry_decision[{SAD + bit}]") for bit in range(16)],
        "background_zero_n": [("complement", f"u_mode.bests[{BESTS_BITS + bit}]") for bit in range(16)],
        "bg_skip_q_n": [("register_qn", ctx.register(f"u_mode.g_entry[{entry}].bg_skip_q")) for entry in range(2)],
        "send_entry": [("value", "u_mode.send_entry")],
        "beat": [("value", f"u_mode.beat[{bit}]") for bit in range(2)],
        "result_valid": [("value", "u_mode.res_valid")],
        "result_ready": [("value", "res_ready")],
        "send_mode": [("value", value) for value in send_mode],
        "send_mode_n": [("complement", value) for value in send_mode],
        "entry_mode": [("value", f"u_mode.entry_decision[{(1 - entry) * DECISION_BITS + MODE + bit}]")
                       for entry in range(2) for bit in range(2)],
        "entry_mode_n": [("complement", f"u_mode.entry_decision[{(1 - entry) * DECISION_BITS + MODE + bit}]")
                         for entry in range(2) for bit in range(2)],
        "result_flag": [("d_of", "u_mode.res_data[52]")],
    }
    outputs = {
        "threshold_next": registers("u_cfg.bg_skip_threshold", 16),
        "snapshot_next": registers("u_cfg.snapshot_bg_skip_threshold", 16),
        "staged_next": registers("u_cfg.set_bg_skip_threshold", 16),
        "read_data_next": [("replace", ("read_data", bit)) for bit in range(16)],
        "frame_next": registers("u_mode.frame_bg_skip_threshold", 16),
        "zero_below_next": [("register", ctx.register("u_mode.zero_below_threshold"))],
        "bg_skip_next": [("register", ctx.register(f"u_mode.g_entry[{entry}].bg_skip_q")) for entry in range(2)],
        "search_decides_next": [("replace", ("search_decides", 0))],
        "search_decides_n_next": [("replace", ("search_decides_n", 0))],
        "mode_next": [("replace", ("mode", bit)) for bit in range(2)],
        "sad_next": [("replace", ("sad", bit)) for bit in range(16)],
        "cost_mode_next": [("replace_toward", ("send_mode", bit, COST_REGISTERS)) for bit in range(2)],
        "cost_mode_n_next": [("replace_toward", ("send_mode_n", bit, COST_REGISTERS)) for bit in range(2)],
        "entry_cost_mode_next": [("replace_toward", ("entry_mode", bit, COST_REGISTERS, ["send_mode", "send_mode_n"]))
                                 for bit in range(4)],
        "entry_cost_mode_n_next": [("replace_toward", ("entry_mode_n", bit, COST_REGISTERS, ["send_mode", "send_mode_n"]))
                                   for bit in range(4)],
        "result_flag_next": [("replace", ("result_flag", 0))],
    }
    return inputs, outputs, {}


def bias(ctx):
    """A quarter of the patterns with a background skip due: threshold above
    the zero SAD, no refresh and no skip, so that every changed field moves."""
    overrides = {}
    mask = ctx.mask("bg_skip", 0.25)
    below = ctx.register("u_mode.zero_below_threshold")
    overrides[below] = ctx.state(below) & ~mask
    for entry in range(2):
        refresh = ctx.register(f"u_mode.entry_context[{(1 - entry) * CONTEXT_BITS + REFRESH}]")
        overrides[refresh] = ctx.state(refresh) | mask
    for bit in range(16):
        name = ctx.register(f"u_mode.skip_value[{bit}]")
        overrides[name] = ctx.state(name) & ~mask
    return overrides
