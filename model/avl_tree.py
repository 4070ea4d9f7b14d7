"""AVL tree in time priority, used to pick the orders whose removal walks and rotates the most."""


class Node:
    __slots__ = ("key", "left", "right", "parent", "height")

    def __init__(self, key):
        self.key = key
        self.left = None
        self.right = None
        self.parent = None
        self.height = 1


def height(node):
    return node.height if node is not None else 0


def balance(node):
    return height(node.left) - height(node.right)


class AvlTree:
    """Appends at the tail, removes anywhere with a successor splice, counts rotations."""

    def __init__(self):
        self.root = None
        self.tail = None
        self.nodes = {}
        self.rotations = 0

    def __len__(self):
        return len(self.nodes)

    # Helpers

    def _update(self, node):
        node.height = 1 + max(height(node.left), height(node.right))

    def _replace_child(self, parent, old, new):
        if parent is None:
            self.root = new
        elif parent.left is old:
            parent.left = new
        else:
            parent.right = new
        if new is not None:
            new.parent = parent

    def _rotate_left(self, node):
        pivot = node.right
        self._replace_child(node.parent, node, pivot)
        node.right = pivot.left
        if pivot.left is not None:
            pivot.left.parent = node
        pivot.left = node
        node.parent = pivot
        self._update(node)
        self._update(pivot)
        self.rotations += 1
        return pivot

    def _rotate_right(self, node):
        pivot = node.left
        self._replace_child(node.parent, node, pivot)
        node.left = pivot.right
        if pivot.right is not None:
            pivot.right.parent = node
        pivot.right = node
        node.parent = pivot
        self._update(node)
        self._update(pivot)
        self.rotations += 1
        return pivot

    def _rebalance(self, node):
        factor = balance(node)
        if factor > 1:
            if balance(node.left) < 0:
                self._rotate_left(node.left)
            return self._rotate_right(node)
        if factor < -1:
            if balance(node.right) > 0:
                self._rotate_right(node.right)
            return self._rotate_left(node)
        return node

    def _retrace(self, node):
        steps = 0
        while node is not None:
            steps += 1
            self._update(node)
            node = self._rebalance(node)
            node = node.parent
        return steps

    # Queries

    def depth(self, key):
        node = self.nodes[key]
        steps = 0
        while node.parent is not None:
            node = node.parent
            steps += 1
        return steps

    def keys(self):
        result = []
        node = self.root
        stack = []
        while stack or node is not None:
            while node is not None:
                stack.append(node)
                node = node.left
            node = stack.pop()
            result.append(node.key)
            node = node.right
        return result

    def tree_height(self):
        return height(self.root)

    def check(self):
        for node in self.nodes.values():
            assert abs(balance(node)) <= 1
            assert node.height == 1 + max(height(node.left), height(node.right))
            for child in (node.left, node.right):
                if child is not None:
                    assert child.parent is node

    # Updates

    def append(self, key):
        node = Node(key)
        self.nodes[key] = node
        if self.root is None:
            self.root = node
        else:
            self.tail.right = node
            node.parent = self.tail
        self.tail = node
        self._retrace(node.parent)

    def remove(self, key):
        """Remove one order; returns (rotations, depth of the order, depth of the splice point)."""
        node = self.nodes.pop(key)
        before = self.rotations
        node_depth = 0
        walker = node
        while walker.parent is not None:
            walker = walker.parent
            node_depth += 1

        if node is self.tail:
            if node.left is not None:
                walker = node.left
                while walker.right is not None:
                    walker = walker.right
                self.tail = walker
            else:
                self.tail = node.parent

        if node.left is None or node.right is None:
            child = node.left if node.left is not None else node.right
            start = node.parent
            self._replace_child(node.parent, node, child)
        else:
            successor = node.right
            while successor.left is not None:
                successor = successor.left
            if successor.parent is node:
                start = successor
            else:
                start = successor.parent
                self._replace_child(successor.parent, successor, successor.right)
                successor.right = node.right
                node.right.parent = successor
            successor.left = node.left
            node.left.parent = successor
            self._replace_child(node.parent, node, successor)
            successor.height = node.height

        splice_depth = 0
        walker = start
        while walker is not None and walker.parent is not None:
            walker = walker.parent
            splice_depth += 1
        self._retrace(start)
        return self.rotations - before, node_depth, splice_depth

    def copy(self):
        other = AvlTree()
        mapping = {}
        for key, node in self.nodes.items():
            twin = Node(key)
            twin.height = node.height
            mapping[id(node)] = twin
            other.nodes[key] = twin
        for key, node in self.nodes.items():
            twin = other.nodes[key]
            twin.left = mapping[id(node.left)] if node.left is not None else None
            twin.right = mapping[id(node.right)] if node.right is not None else None
            twin.parent = mapping[id(node.parent)] if node.parent is not None else None
        other.root = mapping[id(self.root)] if self.root is not None else None
        other.tail = mapping[id(self.tail)] if self.tail is not None else None
        return other


# Shapes for the latency cases

def removal(tree, key):
    """Rotations, depth of the order and depth of the splice point if this order were removed."""
    return tree.copy().remove(key)


def worst_removal(tree, exclude=(), measure="rotations"):
    """The order whose removal rotates most (or walks and rotates most), deepest first."""
    best = None
    best_score = None
    for key in tree.keys():
        if key in exclude:
            continue
        rotations, node_depth, splice_depth = removal(tree, key)
        if measure == "rotations":
            score = (rotations, splice_depth, node_depth)
        else:
            score = (splice_depth + rotations, rotations, node_depth)
        if best_score is None or score > best_score:
            best = key
            best_score = score
    return best, best_score


def deepest(tree, exclude=()):
    best = None
    best_depth = -1
    for key in tree.keys():
        if key in exclude:
            continue
        depth = tree.depth(key)
        if depth > best_depth:
            best = key
            best_depth = depth
    return best


def _spine(tree):
    members = set()
    node = tree.root
    while node is not None:
        members.add(id(node))
        node = node.right
    return members


def _prunable(leaf, spine):
    child_height = 0
    current = leaf
    while current.parent is not None:
        parent = current.parent
        left = child_height if parent.left is current else height(parent.left)
        right = child_height if parent.right is current else height(parent.right)
        if abs(left - right) > 1 or id(parent) in spine:
            return False
        new_height = 1 + max(left, right)
        if new_height == parent.height:
            return True
        child_height = new_height
        current = parent
    return False


def tall_tree_recipe(target_height):
    """Adds and deletes that grow a sparse tree of the given height.

    Appends grow the tree exactly as a dense one would, because every pruned leaf keeps the
    height and balance of every node on the right spine. The left subtrees of the spine shrink
    to minimal AVL trees, so a tree of height 11 holds 232 orders and the subtrees along the
    shortest path from the root are Fibonacci-shaped.
    """
    tree = AvlTree()
    operations = []
    key = 0
    most = 0
    while tree.tree_height() < target_height:
        tree.append(key)
        operations.append(("add", key))
        key += 1
        most = max(most, len(tree))
        changed = True
        while changed:
            changed = False
            spine = _spine(tree)
            for candidate in sorted(tree.nodes):
                node = tree.nodes.get(candidate)
                if node is None or node.left is not None or node.right is not None:
                    continue
                if node is tree.tail or not _prunable(node, spine):
                    continue
                rotations, _, _ = tree.remove(candidate)
                assert rotations == 0
                operations.append(("delete", candidate))
                changed = True
    return operations, most
