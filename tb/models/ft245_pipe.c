// ----------------------------------------------------------------------------
// ft245_pipe.c : socket end of the testbench's host port
// ----------------------------------------------------------------------------

#include <errno.h>
#include <fcntl.h>
#include <stdio.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#ifdef __cplusplus
extern "C" {
#endif

// One client at a time on a Unix socket. Every call is non-blocking, so
// the simulation runs on while the host thinks, as the board does.
static int  listen_fd = -1;
static int  client_fd = -1;
static char stop_path[sizeof(((struct sockaddr_un *)0)->sun_path) + 8];

static unsigned char in_buffer[4096];
static int           in_count = 0;
static int           in_next  = 0;

static void set_nonblocking(int fd) {
    fcntl(fd, F_SETFL, fcntl(fd, F_GETFL, 0) | O_NONBLOCK);
}

int pipe_open(const char *path) {
    struct sockaddr_un address;
    if (strlen(path) >= sizeof(address.sun_path)) {
        fprintf(stderr, "ft245_pipe: socket path too long: %s\n", path);
        return -1;
    }
    memset(&address, 0, sizeof(address));
    address.sun_family = AF_UNIX;
    strcpy(address.sun_path, path);
    unlink(path);
    listen_fd = socket(AF_UNIX, SOCK_STREAM, 0);
    if (listen_fd < 0 || bind(listen_fd, (struct sockaddr *)&address, sizeof(address)) != 0 ||
        listen(listen_fd, 1) != 0) {
        fprintf(stderr, "ft245_pipe: cannot listen on %s: %s\n", path, strerror(errno));
        return -1;
    }
    set_nonblocking(listen_fd);
    snprintf(stop_path, sizeof(stop_path), "%s.stop", path);
    unlink(stop_path);
    return 0;
}

static void drop_client(void) {
    if (client_fd >= 0) close(client_fd);
    client_fd = -1;
    in_count  = 0;
    in_next   = 0;
}

// Returns the next byte from the host, or -1 when none is waiting.
int pipe_get(void) {
    if (client_fd < 0) {
        if (listen_fd < 0) return -1;
        client_fd = accept(listen_fd, NULL, NULL);
        if (client_fd < 0) return -1;
        set_nonblocking(client_fd);
    }
    if (in_next == in_count) {
        ssize_t got = recv(client_fd, in_buffer, sizeof(in_buffer), 0);
        if (got == 0 || (got < 0 && errno != EAGAIN && errno != EWOULDBLOCK)) {
            drop_client();
            return -1;
        }
        if (got < 0) return -1;
        in_count = (int)got;
        in_next  = 0;
    }
    return in_buffer[in_next++];
}

// A byte for a host that has gone is dropped, as the bridge chip drops it
// when its USB side is closed.
void pipe_put(int value) {
    unsigned char byte = (unsigned char)value;
    while (client_fd >= 0) {
        ssize_t sent = send(client_fd, &byte, 1, MSG_NOSIGNAL);
        if (sent == 1) return;
        if (sent < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) {
            usleep(1000);
            continue;
        }
        drop_client();
    }
}

int pipe_stop_requested(void) {
    return stop_path[0] != 0 && access(stop_path, F_OK) == 0;
}

void pipe_close(void) {
    drop_client();
    if (listen_fd >= 0) close(listen_fd);
    listen_fd = -1;
}

#ifdef __cplusplus
}
#endif
