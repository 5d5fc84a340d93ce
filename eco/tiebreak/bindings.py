"""Start nets of the tie-break patch (patch.v), found by their function in the
synthesized tie-break RTL, and the biased register values of its check."""

LOOPS = 5
COST_BITS = [17, 15, 15, 15, 15]

# The distance compare's borrow is ready after the loop's own borrow out of
# bit 3 (run c2-tiebreak-1 lost 151 ps at SS there), so it enters at bit 8
# or above, where the loop's borrow comes later.
LOWEST_ENTRY = 8

# The candidate's distance feeds the compare of every loop.
FLOP_MASTERS = {"u_tracker.t4_distance": "SDFHx3_ASAP7_75t_L"}


def costs(ctx, loop):
    if loop == 0:
        # The vector cost is even, so synthesis keeps cost bit 0 in the SAD's
        # bit 0 register.
        candidate = [ctx.net("u_tracker.t4_sad16[0]")] + [ctx.net(f"u_tracker.t4_cost[{bit}]") for bit in range(1, 17)]
        return candidate, ctx.bits("u_tracker.best_cost", 17)
    part = loop - 1
    return (ctx.bits(f"u_tracker.t4_part_cost[{part}]", 15),
            [ctx.net(f"u_tracker.part_cost[{15 * part + bit}]") for bit in range(15)])


def ports(ctx):
    inputs = {
        "distance_x": [("value", f"u_tracker.t1_distance_x[{bit}]") for bit in range(7)],
        "distance_y": [("value", f"u_tracker.t1_distance_y[{bit}]") for bit in range(6)],
        "t2_distance_n": [("register_qn", ctx.register(f"u_tracker.t2_distance[{bit}]")) for bit in range(7)],
        "t3_distance_n": [("register_qn", ctx.register(f"u_tracker.t3_distance[{bit}]")) for bit in range(7)],
        "t4_distance_n": [("register_qn", ctx.register(f"u_tracker.t4_distance[{bit}]")) for bit in range(7)],
        "best_distance_n": [("register_qn", ctx.register(f"u_tracker.best_distance[{bit}]")) for bit in range(7)],
        "part_distance_n": [("register_qn", ctx.register(f"u_tracker.part_distance[{bit}]")) for bit in range(28)],
        "update": [],
        "borrow": [],
    }
    valid = ctx.net("u_tracker.t4_valid")
    first = ctx.net("u_tracker.t4_first")
    parameters = {}
    for loop in range(LOOPS):
        candidate, best = costs(ctx, loop)
        # the update enable keeps its net, and its function gains the tie
        update = valid & (first | ctx.borrow(candidate, best))
        inputs["update"].append(("after", update))
        # the lowest borrow out of the loop's subtraction that has a net
        low = next(width for width in range(LOWEST_ENTRY, COST_BITS[loop])
                   if ctx.exists(ctx.borrow(candidate[:width], best[:width])))
        parameters[f"LOW{loop}"] = low
        inputs["borrow"].append(("value", ctx.borrow(candidate[:low], best[:low])))
        inputs[f"candidate{loop}"] = [("value", value) for value in candidate[:low]]
        inputs[f"best{loop}"] = [("value", value) for value in best[:low]]
    outputs = {
        "t2_distance_next": [("register", ctx.register(f"u_tracker.t2_distance[{bit}]")) for bit in range(7)],
        "t3_distance_next": [("register", ctx.register(f"u_tracker.t3_distance[{bit}]")) for bit in range(7)],
        "t4_distance_next": [("register", ctx.register(f"u_tracker.t4_distance[{bit}]")) for bit in range(7)],
        "best_distance_next": [("register", ctx.register(f"u_tracker.best_distance[{bit}]")) for bit in range(7)],
        "part_distance_next": [("register", ctx.register(f"u_tracker.part_distance[{bit}]")) for bit in range(28)],
        "borrow_with_tie": [("replace", ("borrow", loop)) for loop in range(LOOPS)],
    }
    return inputs, outputs, parameters


def bias(ctx):
    """Equal costs on half the patterns and equal distances on a quarter, so
    that the random check reaches ties in every loop."""
    overrides = {}
    pairs = [("u_tracker.t4_cost", "u_tracker.best_cost", 17, 0)]
    for part in range(4):
        pairs.append((f"u_tracker.t4_part_cost[{part}]", "u_tracker.part_cost", 15, 15 * part))
    for number, (candidate, best, width, offset) in enumerate(pairs):
        mask = ctx.mask(f"cost{number}", 0.5)
        for bit in range(width):
            source = ctx.register_or_none(f"{candidate}[{bit}]") or ctx.register_or_none(f"u_tracker.t4_sad16[{bit}]")
            target = ctx.register_or_none(f"{best}[{offset + bit}]")
            if source and target:
                overrides[target] = (ctx.state(source) & mask) | (ctx.state(target) & ~mask)
        distance = "u_tracker.best_distance" if number == 0 else "u_tracker.part_distance"
        mask = ctx.mask(f"distance{number}", 0.25)
        for bit in range(7):
            source = ctx.register("u_tracker.t4_distance[%d]" % bit)
            target = ctx.register(f"{distance}[{(number - 1) * 7 * (number > 0) + bit}]")
            overrides[target] = (ctx.state(source) & mask) | (ctx.state(target) & ~mask)
    return overrides
