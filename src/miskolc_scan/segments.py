"""Fixed segments of a chain piece"""

from .model import Group, Segment
from .order import Node


def element_node(element):
    point = (element.x_um, element.y_um)
    return Node([element.name], point, point, fixed=False)


def segment_node(members, elements):
    first, last = elements[members[0]], elements[members[-1]]
    return Node(members, (first.x_um, first.y_um), (last.x_um, last.y_um), fixed=True)


def _kind_of(node, kinds):
    return kinds.get(node.members[0]) if node.fixed else None


def add_macro_runs(nodes, elements, kinds):
    """Join runs of free elements beside the same macro into fixed nodes."""
    result = []
    run = []

    def close():
        if len(run) > 1:
            members = [name for node in run for name in node.members]
            result.append(segment_node(members, elements))
            for name in members:
                kinds[name] = "macro"
        else:
            result.extend(run)
        run.clear()

    for node in nodes:
        macro = None if node.fixed else elements[node.members[0]].macro_adjacent
        if run and macro != elements[run[0].members[0]].macro_adjacent:
            close()
        if macro is None:
            result.append(node)
        else:
            run.append(node)
    close()
    return result


def _macro_length(node, elements, kinds):
    """Members of a neighbour node that is a run beside a macro, else 0."""
    if _kind_of(node, kinds) != "macro" or any(elements[name].dont_touch for name in node.members):
        return 0
    return len(node.members)


def add_dont_touch(nodes, elements, kinds, settled=(), macro_ends=None):
    """Join each dont-touch element's node with its neighbours in the piece.

    Elements in settled belong to a dont-touch segment kept from before,
    which already holds its neighbours. macro_ends, where given, takes the
    lengths of the macro runs that each new segment took at its two ends.
    """
    marked = [any(elements[name].dont_touch and name not in settled for name in node.members)
              for node in nodes]
    take = [False] * len(nodes)
    for index, flag in enumerate(marked):
        if flag:
            for neighbour in (index - 1, index, index + 1):
                if 0 <= neighbour < len(nodes):
                    take[neighbour] = True
    result = []
    run = []
    for node, chosen in zip(nodes + [None], take + [False]):
        if chosen:
            run.append(node)
            continue
        if run:
            if len(run) == 1 and len(run[0].members) == 1:
                result.append(run[0])
            else:
                members = [name for item in run for name in item.members]
                ends = (_macro_length(run[0], elements, kinds), _macro_length(run[-1], elements, kinds))
                for name in members:
                    kinds[name] = "dont_touch"
                if macro_ends is not None and any(ends):
                    macro_ends[members[0]] = ends
                result.append(segment_node(members, elements))
            run = []
        if node is not None:
            result.append(node)
    return result


def groups_of(nodes):
    """FLOATING runs of free elements and one ORDERED group per fixed node."""
    groups = []
    for node in nodes:
        if node.fixed:
            groups.append(Group("ordered", list(node.members)))
        elif groups and groups[-1].kind == "floating":
            groups[-1].members.extend(node.members)
        else:
            groups.append(Group("floating", list(node.members)))
    return groups


def segments_of(nodes, kinds, macro_ends=None):
    macro_ends = macro_ends or {}
    return [Segment(kinds.get(node.members[0], "dont_touch"), list(node.members),
                    macro_ends.get(node.members[0], (0, 0)))
            for node in nodes if node.fixed]
